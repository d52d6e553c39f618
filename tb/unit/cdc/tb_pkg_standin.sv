`timescale 1ps/1ps

// the crossing checks report through tb_pkg::fail, and the self-test reads back what they report
package tb_pkg;
  int errors;
  string failures[$];

  function automatic void fail(string text);
    errors++;
    failures.push_back(text);
    $display("[%0t] %s", $time, text);
  endfunction
endpackage
