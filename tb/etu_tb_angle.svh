  task automatic test_angle();
    fail("not written yet");
  endtask
