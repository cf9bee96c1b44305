// Testbench reporting

package pss_tb_pkg;

  localparam int ERROR_LIMIT = 20;

  int errors = 0;
  longint cycle = 0;

  // Count and print a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

endpackage
