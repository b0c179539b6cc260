// Loss reports over lost and busy result frames

`ifdef NO_INCLUDES
  task automatic report_runs_summary();
  endtask
`else
  task automatic report_runs_summary();
  endtask
`endif
