// ============================================================================
// fsync_tll.sv
// Time-shared timestamp locked loop
// ============================================================================

module fsync_tll #(
  parameter int NUM_FLOWS  = 32,
  parameter int STAMP_BITS = 25
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [31:0]               cr_flow_enable,
  input  logic [63:0]               core_time,

  // frame completion from the slot table
  input  logic                      cmp_valid,
  input  logic [4:0]                cmp_flow,
  input  logic [1:0]                cmp_slot,
  output logic                      cmp_ready,
  input  logic                      slot_alloc_valid,
  input  logic [4:0]                slot_alloc_flow,
  input  logic [1:0]                slot_alloc_slot,

  // stamp view and eligibility updates from the scheduler
  input  logic [4:0]                tll_view_flow,
  output logic [4*STAMP_BITS-1:0]   tll_elig_stamp,
  output logic [3:0]                tll_stamp_valid,
  output logic [3:0]                tll_elig_sticky,
  input  logic                      elig_set_valid,
  input  logic [4:0]                elig_set_flow,
  input  logic [3:0]                elig_set_mask
);

endmodule
