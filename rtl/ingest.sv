// Takes samples from the FIFO, derotates them and tracks the burst windows of each carrier.
module ingest (
  input  logic        clk,
  input  logic        rst_n,

  // FIFO
  output logic        rd_en,
  input  logic        rd_valid,
  input  logic [35:0] rd_entry,
  input  logic        overflow,

  // CONTROL
  input  logic [7:0]  carrier_enable,
  input  logic        rx_reset_seen,

  // SAMPLE WRITE
  output logic        wr_en,
  output logic [2:0]  wr_carrier,
  output logic [7:0]  wr_index,
  output logic [31:0] wr_data,

  // WINDOW EVENTS
  output logic        win_done,
  output logic [2:0]  win_carrier,
  output logic [7:0]  win_base,
  output logic        win_lost,
  output logic [63:0] carrier_wp
);

  localparam logic [7:0] WINDOW = 8'd160;

  // Each carrier holds up to two open windows, the older one first. A window
  // that is killed waits as pending until its event has been sent.
  logic [7:0] write_pointer [8];
  logic [7:0] older_count [8];
  logic [7:0] older_base [8];
  logic [7:0] newer_count [8];
  logic [7:0] newer_base [8];
  logic [7:0] older_open;
  logic [7:0] newer_open;
  logic [7:0] older_pending;
  logic [7:0] newer_pending;
  logic [7:0] enable_q;

  // KILL CONDITIONS
  logic       overflow_kill;
  logic [7:0] kill;
  logic       blocked;

  assign overflow_kill = rd_valid & overflow;
  assign kill = {8{rx_reset_seen | overflow_kill}} | (enable_q & ~carrier_enable);
  assign blocked = (|older_pending) | (|kill);

  // INPUT HOLD
  // A sample that arrives while windows are being killed waits here, so the
  // sample that follows an overflow is counted after the kill.
  logic        held_valid;
  logic [35:0] held_entry;
  logic        sample_valid;
  logic [35:0] sample;
  logic        accept;

  assign sample_valid = held_valid | rd_valid;
  assign sample = held_valid ? held_entry : rd_entry;
  assign accept = sample_valid & ~blocked;
  assign rd_en = rst_n & ~(blocked & sample_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset_seen) begin
      held_valid <= 1'b0;
    end else if (blocked && rd_valid) begin
      held_valid <= 1'b1;
    end else if (!blocked) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked && rd_valid) begin
      held_entry <= rd_entry;
    end
  end

  // WINDOW STEP
  logic       burst_start;
  logic [2:0] carrier;
  logic       enabled;
  logic       third_start;
  logic       keep_open;
  logic [7:0] keep_count;
  logic [7:0] keep_base;
  logic       young_open;
  logic [7:0] young_count;
  logic [7:0] young_base;
  logic       stored;
  logic [1:0] phase;
  logic       completes;
  logic       event_now;

  assign burst_start = sample[35];
  assign carrier = sample[34:32];
  assign enabled = enable_q[carrier];
  assign third_start = enabled & burst_start & older_open[carrier] & newer_open[carrier];

  // A third burst start kills the older window before the sample is counted.
  assign keep_open = third_start ? newer_open[carrier] : older_open[carrier];
  assign keep_count = third_start ? newer_count[carrier] : older_count[carrier];
  assign keep_base = third_start ? newer_base[carrier] : older_base[carrier];
  assign young_open = third_start ? 1'b0 : newer_open[carrier];
  assign young_count = newer_count[carrier];
  assign young_base = newer_base[carrier];

  assign stored = enabled & (burst_start | keep_open);
  assign completes = stored & keep_open & (keep_count == WINDOW - 8'd1);
  assign event_now = accept & (third_start | completes);

  // Derotation follows the newest window, so the last samples of a window are
  // turned for the burst that starts among them.
  always_comb begin
    if (burst_start) begin
      phase = 2'd0;
    end else if (young_open) begin
      phase = young_count[1:0];
    end else begin
      phase = keep_count[1:0];
    end
  end

  // DEROTATION
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [15:0] neg_i;
  logic signed [15:0] neg_q;
  logic [31:0]        turned;

  assign in_i = sample[31:16];
  assign in_q = sample[15:0];

  // The negation of -32768 saturates to 32767.
  assign neg_i = (in_i == -16'sd32768) ? 16'sd32767 : -in_i;
  assign neg_q = (in_q == -16'sd32768) ? 16'sd32767 : -in_q;

  always_comb begin
    case (phase)
      2'd0: turned = {in_i, in_q};
      2'd1: turned = {in_q, neg_i};
      2'd2: turned = {neg_i, neg_q};
      default: turned = {neg_q, in_i};
    endcase
  end

  // PENDING EVENT CHOICE
  logic [2:0] pending_carrier;

  always_comb begin
    pending_carrier = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (older_pending[c]) begin
        pending_carrier = 3'(c);
      end
    end
  end

  // WINDOW STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_open <= '0;
      newer_open <= '0;
      older_pending <= '0;
      newer_pending <= '0;
      enable_q <= '0;
      for (int c = 0; c < 8; c++) begin
        write_pointer[c] <= '0;
      end
    end else begin
      enable_q <= carrier_enable;

      if (|older_pending) begin
        older_pending[pending_carrier] <= newer_pending[pending_carrier];
        older_base[pending_carrier] <= newer_base[pending_carrier];
        newer_pending[pending_carrier] <= 1'b0;
      end

      if (accept && stored) begin
        write_pointer[carrier] <= write_pointer[carrier] + 8'd1;
        if (completes) begin
          older_open[carrier] <= young_open | burst_start;
          older_count[carrier] <= young_open ? young_count + 8'd1 : 8'd1;
          older_base[carrier] <= young_open ? young_base : write_pointer[carrier];
          newer_open[carrier] <= 1'b0;
        end else if (keep_open) begin
          older_open[carrier] <= 1'b1;
          older_count[carrier] <= keep_count + 8'd1;
          older_base[carrier] <= keep_base;
          newer_open[carrier] <= young_open | burst_start;
        end else begin
          older_open[carrier] <= 1'b1;
          older_count[carrier] <= 8'd1;
          older_base[carrier] <= write_pointer[carrier];
          newer_open[carrier] <= 1'b0;
        end
        if (burst_start && (keep_open || young_open) && !completes) begin
          newer_count[carrier] <= 8'd1;
          newer_base[carrier] <= write_pointer[carrier];
        end else if (young_open) begin
          newer_count[carrier] <= young_count + 8'd1;
        end
      end

      // A carrier with pending windows has none open, so kills and the
      // pending choice above never touch the same carrier.
      for (int c = 0; c < 8; c++) begin
        if (kill[c]) begin
          older_open[c] <= 1'b0;
          newer_open[c] <= 1'b0;
          if (older_open[c]) begin
            older_pending[c] <= 1'b1;
          end
          if (newer_open[c]) begin
            newer_pending[c] <= 1'b1;
          end
        end
      end
    end
  end

  // SAMPLE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= accept & stored;
    end
  end

  always_ff @(posedge clk) begin
    wr_carrier <= carrier;
    wr_index <= write_pointer[carrier];
    wr_data <= turned;
  end

  // WINDOW EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_done <= 1'b0;
    end else begin
      win_done <= event_now | (|older_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (|older_pending) begin
      win_carrier <= pending_carrier;
      win_base <= older_base[pending_carrier];
      win_lost <= 1'b1;
    end else begin
      win_carrier <= carrier;
      win_base <= third_start ? older_base[carrier] : keep_base;
      win_lost <= third_start;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_pointer
    assign carrier_wp[8*c +: 8] = write_pointer[c];
  end

endmodule
