// AXI4-Lite register block on clk_cfg with the coefficient table port.
module cfg_regs (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4-LITE
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq,

  // COEFFICIENT TABLE PORT
  output logic         coef_cs,
  output logic         coef_we,
  output logic [3:0]   coef_wmask,
  output logic [8:0]   coef_addr,
  output logic [31:0]  coef_wdata,
  input  logic [31:0]  coef_rdata,

  // CONFIGURATION
  output logic [7:0]   carrier_enable,
  output logic [1:0]   reestimate_passes,
  output logic [2:0]   soft_gain,
  output logic [3:0]   table_enable,
  output logic [47:0]  carrier_cfg,

  // CORE STATUS
  input  logic [3:0]   table_in_use,
  input  logic         burst_running,
  input  logic [63:0]  drop_count,
  input  logic [23:0]  drop_reason,
  input  logic [127:0] record_count,
  input  logic [16:0]  irq_status,
  output logic [16:0]  irq_clear,
  output logic [7:0]   drop_clear,
  input  logic         core_in_reset_cfg,
  input  logic         rx_in_reset_cfg
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h4D55_4403;

  // REQUEST HOLDING
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [9:0]  ar_word;
  logic [1:0]  reestimate_passes_written;
  logic [16:0] irq_enable;
  logic        irq_master;            // IRQ_ENABLE[31] inverted
  logic        bvalid_q;
  logic        rvalid_q;

  // Every handshake output is gated with the synchronized reset, so the port
  // is idle from the first cycle of a reset and not one edge later.
  assign cfg_awready = rst_n & ~aw_held & ~bvalid_q;
  assign cfg_wready = rst_n & ~w_held & ~bvalid_q;
  assign cfg_arready = rst_n & ~ar_held & ~rvalid_q;
  assign cfg_bvalid = rst_n & bvalid_q;
  assign cfg_rvalid = rst_n & rvalid_q;

  always_ff @(posedge clk) begin
    if (cfg_awvalid && cfg_awready) begin
      aw_word <= cfg_awaddr[11:2];
    end
    if (cfg_wvalid && cfg_wready) begin
      w_data <= cfg_wdata;
      w_strb <= cfg_wstrb;
    end
    if (cfg_arvalid && cfg_arready) begin
      ar_word <= cfg_araddr[11:2];
    end
  end

  // ENGINE
  // One access runs at a time. A read goes first when both are ready, so a
  // read accepted with a write of the same register returns the old value.
  typedef enum logic [1:0] {
    IDLE,
    COEF_WRITE,
    COEF_READ
  } engine_state_t;

  engine_state_t state;
  logic          read_go;
  logic          write_go;

  assign read_go = (state == IDLE) & ar_held;
  assign write_go = (state == IDLE) & aw_held & w_held & ~ar_held;

  // WRITE DECODE
  logic        write_coef;
  logic        write_low;
  logic        write_carrier;
  logic        write_drop;
  logic        write_record;
  logic [2:0]  write_index;
  logic        write_known;
  logic        write_core;
  logic        write_refused;
  logic [31:0] byte_mask;
  logic        write_apply;

  assign write_coef = aw_word[9];
  assign write_low = (aw_word[9:4] == 6'd0) & (aw_word[3:0] <= 4'd5);
  assign write_carrier = (aw_word[9:3] == 7'b0000_010);
  assign write_drop = (aw_word[9:3] == 7'b0000_100);
  assign write_record = (aw_word[9:3] == 7'b0000_110);
  assign write_index = aw_word[2:0];
  assign write_known = write_coef | write_low | write_carrier | write_drop | write_record;

  // ID, CTRL, TABLE_EN and IRQ_ENABLE need no core; STATUS writes are ignored but still refused in a core reset.
  assign write_core = write_coef | write_drop | write_record | (write_low & ((aw_word[3:0] == 4'd3) | (aw_word[3:0] == 4'd4)));
  assign write_refused = (write_core & core_in_reset_cfg) | (write_coef & (table_enable[aw_word[8:7]] | table_in_use[aw_word[8:7]]));
  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign write_apply = write_go & ~write_refused;

  // READ DECODE
  logic        read_coef;
  logic        read_low;
  logic        read_carrier;
  logic        read_drop;
  logic        read_record;
  logic [2:0]  read_index;
  logic        read_known;
  logic        read_refused;
  logic [31:0] read_value;

  assign read_coef = ar_word[9];
  assign read_low = (ar_word[9:4] == 6'd0) & (ar_word[3:0] <= 4'd5);
  assign read_carrier = (ar_word[9:3] == 7'b0000_010);
  assign read_drop = (ar_word[9:3] == 7'b0000_100);
  assign read_record = (ar_word[9:3] == 7'b0000_110);
  assign read_index = ar_word[2:0];
  assign read_known = read_coef | read_low | read_carrier | read_drop | read_record;

  // STATUS still reads during a core reset, with its core bits at 0.
  assign read_refused = core_in_reset_cfg & (read_coef | read_drop | read_record | (read_low & (ar_word[3:0] == 4'd4)));

  always_comb begin
    read_value = '0;
    if (read_low) begin
      case (ar_word[2:0])
        3'd0: read_value = ID_VALUE;
        3'd1: read_value = {19'd0, soft_gain, reestimate_passes_written, carrier_enable};
        3'd2: read_value = {28'd0, table_enable};
        3'd3: read_value = core_in_reset_cfg ? {25'd0, rx_in_reset_cfg, 6'b100000} : {25'd0, rx_in_reset_cfg, 1'b0, burst_running, table_in_use};
        3'd4: read_value = {15'd0, irq_status};
        default: read_value = {~irq_master, 14'd0, irq_enable};
      endcase
    end else if (read_carrier) begin
      read_value = {26'd0, carrier_cfg[6*read_index +: 6]};
    end else if (read_drop) begin
      read_value = {21'd0, drop_reason[3*read_index +: 3], drop_count[8*read_index +: 8]};
    end else if (read_record) begin
      read_value = {16'd0, record_count[16*read_index +: 16]};
    end
  end

  // REGISTERS
  // A value of 3 acts as 2 passes.
  assign reestimate_passes = (reestimate_passes_written == 2'd3) ? 2'd2 : reestimate_passes_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_enable <= '0;
      reestimate_passes_written <= 2'd2;
      soft_gain <= '0;
      table_enable <= '0;
      irq_enable <= '0;
      carrier_cfg <= '0;
    end else if (write_apply && write_low) begin
      case (aw_word[2:0])
        3'd1: begin
          carrier_enable <= (carrier_enable & ~byte_mask[7:0]) | (w_data[7:0] & byte_mask[7:0]);
          reestimate_passes_written <= (reestimate_passes_written & ~byte_mask[9:8]) | (w_data[9:8] & byte_mask[9:8]);
          soft_gain <= (soft_gain & ~byte_mask[12:10]) | (w_data[12:10] & byte_mask[12:10]);
        end
        3'd2: table_enable <= (table_enable & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
        3'd5: irq_enable <= (irq_enable & ~byte_mask[16:0]) | (w_data[16:0] & byte_mask[16:0]);
        default: ;
      endcase
    end else if (write_apply && write_carrier) begin
      // Each carrier's field is written as a constant slice. A slice with a
      // variable base as the target comes out of the open synthesis front end
      // as a select with a negative base, which the simulator misreads.
      for (int c = 0; c < 8; c++) begin
        if (write_index == 3'(c)) begin
          carrier_cfg[6*c +: 6] <= (carrier_cfg[6*c +: 6] & ~byte_mask[5:0]) | (w_data[5:0] & byte_mask[5:0]);
        end
      end
    end
  end

  // CLEAR COMMANDS
  // Each clear is high for exactly one clk_cfg cycle, which the core sees on
  // two of its edges and must act on once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_clear <= '0;
      drop_clear <= '0;
    end else begin
      irq_clear <= (write_apply && write_low && (aw_word[2:0] == 3'd4)) ? (w_data[16:0] & byte_mask[16:0]) : 17'd0;
      drop_clear <= (write_apply && write_drop && (w_strb != 4'd0)) ? (8'b0000_0001 << write_index) : 8'd0;
    end
  end

  // COEFFICIENT PORT
  // The select is held for one clk_cfg cycle. The read word leaves the macro
  // after the clk_core falling edge in the middle of that cycle and is taken
  // at the clk_cfg edge that ends it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_cs <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      coef_cs <= (write_apply & write_coef) | (read_go & read_coef & ~read_refused);
      coef_we <= write_apply & write_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      coef_addr <= ar_word[8:0];
    end else begin
      coef_addr <= aw_word[8:0];
    end
    coef_wmask <= w_strb;
    coef_wdata <= w_data;
  end

  // ENGINE STATE AND RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (cfg_awvalid && cfg_awready) begin
        aw_held <= 1'b1;
      end
      if (cfg_wvalid && cfg_wready) begin
        w_held <= 1'b1;
      end
      if (cfg_arvalid && cfg_arready) begin
        ar_held <= 1'b1;
      end
      if (cfg_bvalid && cfg_bready) begin
        bvalid_q <= 1'b0;
      end
      if (cfg_rvalid && cfg_rready) begin
        rvalid_q <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (read_go) begin
            if (read_known && read_coef && !read_refused) begin
              state <= COEF_READ;
            end else begin
              ar_held <= 1'b0;
              rvalid_q <= 1'b1;
            end
          end else if (write_go) begin
            if (write_apply && write_coef) begin
              state <= COEF_WRITE;
            end else begin
              aw_held <= 1'b0;
              w_held <= 1'b0;
              bvalid_q <= 1'b1;
            end
          end
        end
        COEF_WRITE: begin
          state <= IDLE;
          aw_held <= 1'b0;
          w_held <= 1'b0;
          bvalid_q <= 1'b1;
        end
        default: begin
          state <= IDLE;
          ar_held <= 1'b0;
          rvalid_q <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      if (!write_known) begin
        cfg_bresp <= DECERR;
      end else if (write_refused) begin
        cfg_bresp <= SLVERR;
      end else begin
        cfg_bresp <= OKAY;
      end
    end
  end

  // The coefficient word arrives from the SRAM half a cycle before this edge,
  // so it meets a single multiplexer in front of the register.
  logic [31:0] register_rdata;

  always_comb begin
    if (read_go) begin
      register_rdata = (read_known && !read_refused) ? read_value : 32'd0;
    end else begin
      register_rdata = cfg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= (state == COEF_READ) ? coef_rdata : register_rdata;
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      if (!read_known) begin
        cfg_rresp <= DECERR;
      end else if (read_refused) begin
        cfg_rresp <= SLVERR;
      end else begin
        cfg_rresp <= OKAY;
      end
    end
  end

  // INTERRUPT
  // IRQ_ENABLE bit 31 masks the line without touching the per-event enables.
  // It reads 0 after reset, so software that writes it as 0 keeps the
  // behaviour of revision 0x01. The flop keeps the enable of revision 0x02
  // (reset 1) and is written and read inverted, so that it stays one register
  // of one polarity with the spare flop that holds it in the layout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_master <= 1'b1;
    end else if (write_apply && write_low && (aw_word[2:0] == 3'd5) && w_strb[3]) begin
      irq_master <= ~w_data[31];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= irq_master & (|(irq_status & irq_enable));
    end
  end

endmodule
