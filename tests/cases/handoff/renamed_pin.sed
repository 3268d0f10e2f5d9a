s/pin("test_mode")/pin("test_mod")/
