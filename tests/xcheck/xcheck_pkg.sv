package xcheck_pkg;

  // set by the bench once every reset has been low long enough to act
  bit checking;

  // RAM probes
  int ram_faults;
  int ram_reads;
  string first_ram_fault;

  function automatic void ram_fault(string what);
    if (ram_faults == 0)
      first_ram_fault = what;
    ram_faults++;
  endfunction

endpackage
