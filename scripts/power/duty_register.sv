// Generic register that counts its clock edges, loads and changes.
module duty_register #(
  parameter int WIDTH = 1,
  parameter bit CLK_POLARITY = 1'b1,
  parameter bit EN_POLARITY = 1'b1,
  parameter bit SRST_POLARITY = 1'b1,
  parameter bit ARST_POLARITY = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int LOAD_RULE = 0    // 0 every edge, 1 enable, 2 reset or enable, 3 enable over reset
) (
  input  logic             CLK,
  input  logic             EN,
  input  logic             ARST,
  input  logic             SRST,
  input  logic [WIDTH-1:0] D,
  output logic [WIDTH-1:0] Q
);

  logic clock;
  logic enabled;
  logic reset_now;
  logic reset_async;

  assign clock = CLK_POLARITY ? CLK : ~CLK;
  assign enabled = EN == EN_POLARITY;
  assign reset_now = SRST == SRST_POLARITY;
  assign reset_async = ARST == ARST_POLARITY;

  // COUNTS
  longint unsigned edges = 0;
  longint unsigned loads = 0;
  longint unsigned changes = 0;
  longint unsigned pattern = 0;    // hash of the edges that load, to tell load conditions apart

  logic             load;
  logic [WIDTH-1:0] next;

  always_comb begin
    case (LOAD_RULE)
      1: begin
        load = enabled;
        next = enabled ? D : Q;
      end
      2: begin
        load = reset_now | enabled;
        next = reset_now ? RESET_VALUE : (enabled ? D : Q);
      end
      3: begin
        load = enabled;
        next = enabled ? (reset_now ? RESET_VALUE : D) : Q;
      end
      default: begin
        load = 1'b1;
        next = reset_now ? RESET_VALUE : D;
      end
    endcase
  end

  always @(posedge clock or posedge reset_async) begin
    if (reset_async) begin
      Q <= RESET_VALUE;
    end else begin
      edges <= edges + 1;
      if (load) begin
        loads <= loads + 1;
        pattern <= (pattern ^ edges) * 64'h0000_0100_0000_01B3;
      end
      if (next !== Q) changes <= changes + 1;
      Q <= next;
    end
  end

  final $display("DUTY %m %0d %0d %0d %0d %0h", WIDTH, edges, loads, changes, pattern);

endmodule
