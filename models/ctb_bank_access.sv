// =============================================================================
// ctb_bank_access.sv  -  access counts of the line-buffer macro models
// =============================================================================

// The 256x32 model counts its writes and reads here, and a testbench compares
// them with the count that the specification gives for a run.
package ctb_bank_access;
  longint writes;
  longint reads;
endpackage
