  task automatic test_shutdown();
    fail("not written yet");
  endtask
