  task automatic test_bist();
    fail("not written yet");
  endtask
