// ============================================================================
// asap7_seq_base.v
// Four-state behaviour of the kit's sequential cells
// ============================================================================

// The kit's own models switch in zero time, so a flop behind a deeper clock
// buffer would take the data that its neighbour has just loaded. Every output
// here changes 20 ps after its clock, which removes that race in a netlist
// that has no delays.

`timescale 1ns/1ps

// rising-edge flop with scan mux, inverted output
module asap7_scan_flop (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  reg clock_last;

  always @(CLK) begin
    if (clock_last === 1'b0 && CLK === 1'b1) begin
      QN <= #0.020 !(SE ? SI : D);
    end else if (clock_last !== CLK && (clock_last === 1'bx || CLK === 1'bx)) begin
      if (QN !== !(SE ? SI : D)) begin
        QN <= #0.020 1'bx;
      end
    end
    clock_last = CLK;
  end

endmodule

// rising-edge flop with inverted output
module asap7_flop (
  output reg QN,
  input      D,
  input      CLK
);

  reg clock_last;

  always @(CLK) begin
    if (clock_last === 1'b0 && CLK === 1'b1) begin
      QN <= #0.020 !D;
    end else if (clock_last !== CLK && (clock_last === 1'bx || CLK === 1'bx)) begin
      if (QN !== !D) begin
        QN <= #0.020 1'bx;
      end
    end
    clock_last = CLK;
  end

endmodule

// rising-edge flop with active-low asynchronous reset and set
module asap7_flop_reset_set (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  reg clock_last;

  always @(CLK or RESETN or SETN) begin
    if (RESETN === 1'b0 && SETN === 1'b0) begin
      QN <= #0.020 1'bx;
    end else if (RESETN === 1'b0) begin
      QN <= #0.020 1'b1;
    end else if (SETN === 1'b0) begin
      QN <= #0.020 1'b0;
    end else if (RESETN !== 1'b1 || SETN !== 1'b1) begin
      QN <= #0.020 1'bx;
    end else if (clock_last === 1'b0 && CLK === 1'b1) begin
      QN <= #0.020 !D;
    end else if (clock_last !== CLK && (clock_last === 1'bx || CLK === 1'bx)) begin
      if (QN !== !D) begin
        QN <= #0.020 1'bx;
      end
    end
    clock_last = CLK;
  end

endmodule

// latch, transparent while CLK equals OPEN
module asap7_latch #(
  parameter OPEN = 1'b0
) (
  output reg Q,
  input      D,
  input      CLK
);

  always @(CLK or D) begin
    if (CLK === OPEN) begin
      Q <= #0.020 D;
    end else if (CLK !== !OPEN && Q !== D) begin
      Q <= #0.020 1'bx;
    end
  end

endmodule

// clock gate, enable latch open while CLK is low
module asap7_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched <= #0.020 ENA || SE;
    end else if (CLK !== 1'b1 && enable_latched !== (ENA || SE)) begin
      enable_latched <= #0.020 1'bx;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
