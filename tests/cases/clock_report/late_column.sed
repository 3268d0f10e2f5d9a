/timing_type : max_clock_tree_path/,/^      }$/ s/values("[^"]*")/values("4,4,4,4,4,4,4,4,4")/
