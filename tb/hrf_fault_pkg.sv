// Single-bit fault injection shared by the bench and the macro models
package hrf_fault_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  int fault_macro = -1;
  int fault_entry;
  int fault_bit;
  bit fault_value;
endpackage
