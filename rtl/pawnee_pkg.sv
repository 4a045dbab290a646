// Shared sizes, opcodes and codes of the Pawnee-RAS engine.
package pawnee_pkg;

  // COMMAND OPCODES
  localparam logic [3:0] OP_READ_STRIPE = 4'h1;
  localparam logic [3:0] OP_WRITE_LINE = 4'h2;

  // STRIPE OUTCOMES
  localparam logic [2:0] OUTCOME_CLEAN = 3'd0;
  localparam logic [2:0] OUTCOME_CORRECTED = 3'd1;
  localparam logic [2:0] OUTCOME_REBUILT = 3'd2;
  localparam logic [2:0] OUTCOME_PARITY_MISMATCH = 3'd3;
  localparam logic [2:0] OUTCOME_STRIPE_LOST = 3'd4;
  localparam logic [2:0] OUTCOME_FRAMING = 3'd5;

  // WRITE JOB KINDS
  localparam logic [1:0] JOB_DRIFT = 2'd0;
  localparam logic [1:0] JOB_REBUILD = 2'd1;
  localparam logic [1:0] JOB_RETIRE_COPY = 2'd2;

  // ERROR LOG EVENT KINDS
  localparam logic [3:0] EV_DRIFT_REWRITE = 4'd1;
  localparam logic [3:0] EV_REBUILT = 4'd2;
  localparam logic [3:0] EV_PARITY_MISMATCH = 4'd3;
  localparam logic [3:0] EV_STRIPE_LOST = 4'd4;
  localparam logic [3:0] EV_FRAMING_ERROR = 4'd5;
  localparam logic [3:0] EV_RETIRED = 4'd6;
  localparam logic [3:0] EV_RETIRE_OVERFLOW = 4'd7;
  localparam logic [3:0] EV_COMPARE_MISMATCH = 4'd8;
  localparam logic [3:0] EV_TIMEOUT = 4'd9;
  localparam logic [3:0] EV_ABORT = 4'd10;
  localparam logic [3:0] EV_OVERWRITE_SKIP = 4'd11;
  localparam logic [3:0] EV_RX_FAULT = 4'd12;

endpackage
