package sram_watch;

  int  macros = 0;
  bit  check_selects = 1'b0;
  int  select_errors = 0;
  int  select_samples = 0;
  int  bank_reads = 0;
  real last_bank_read_ns = -1.0;
  int  watched_address = 128;

endpackage
