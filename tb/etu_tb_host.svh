  task automatic test_host();
    fail("not written yet");
  endtask
