// Host reset and result link training in traffic

`ifdef NO_INCLUDES
  task automatic host_reset_summary();
  endtask
`else
  task automatic host_reset_summary();
  endtask
`endif
