  task automatic test_capture();
    fail("not written yet");
  endtask
