// Stuck-at read faults shared by the bench and the macro models, at most one a macro
package hrf_fault_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 72;

  // Macro m is faulted while fault_mask[m] is set: bit fault_bit[m] of entry
  // fault_entry[m] then reads as fault_value[m]
  bit [MACROS-1:0] fault_mask = '0;
  int              fault_entry [MACROS];
  int              fault_bit [MACROS];
  bit              fault_value [MACROS];

  function automatic void clear_faults();
    fault_mask = '0;
  endfunction

  function automatic bit faulted_read(int macro, int entry);
    if (macro < 0 || macro >= MACROS)
      return 1'b0;
    return fault_mask[macro] && fault_entry[macro] == entry;
  endfunction
endpackage
