  task automatic test_compare();
    fail("not written yet");
  endtask
