// Shared state of the top-level testbench
package tb_pkg;

  string run_name = "";
  int error_count = 0;
  int crossing_checkers = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (at %0t)", run_name, message, $realtime);
  endfunction

  function automatic void note(input string message);
    $display("%s: %s (at %0t)", run_name, message, $realtime);
  endfunction

endpackage
