// Sequence wrap

`ifdef NO_INCLUDES
  task automatic wrap_summary();
  endtask
`else
  task automatic wrap_summary();
  endtask
`endif
