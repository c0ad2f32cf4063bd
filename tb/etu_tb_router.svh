  task automatic test_router();
    fail("not written yet");
  endtask
