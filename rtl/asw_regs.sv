module asw_regs (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        test_en,
  // address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic [4:0]  status,
  input  logic        commit_taken,
  output logic [2:0]  status_clear,
  output logic        reg_enable,
  output logic        reg_commit,
  output logic [8:0]  reg_width,
  output logic [7:0]  reg_height,
  output logic [5:0]  reg_range,
  output logic [2:0]  reg_vshift,
  output logic [2:0]  reg_hshift,
  output logic [19:0] reg_voffset,
  output logic [19:0] reg_hoffset,
  output logic [63:0] reg_vtable,
  output logic [63:0] reg_htable
);

  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_WIDTH = 6'h02;
  localparam logic [5:0] ADDR_HEIGHT = 6'h03;
  localparam logic [5:0] ADDR_RANGE = 6'h04;
  localparam logic [5:0] ADDR_SHIFT = 6'h05;
  localparam logic [5:0] ADDR_V_OFFSET = 6'h06;
  localparam logic [5:0] ADDR_H_OFFSET = 6'h07;
  localparam logic [5:0] ADDR_V_TABLE_LO = 6'h08;
  localparam logic [5:0] ADDR_V_TABLE_HI = 6'h09;
  localparam logic [5:0] ADDR_H_TABLE_LO = 6'h0a;
  localparam logic [5:0] ADDR_H_TABLE_HI = 6'h0b;
  localparam logic [5:0] ADDR_REVISION = 6'h0c;

  // release number, from the tie cells of the wrapper
  logic [7:0] revision;

  asw_revision u_revision (
    .value(revision)
  );

  // register read values, fields only
  function automatic logic [31:0] read_value(logic [5:0] word);
    case (word)
      ADDR_CONTROL: read_value = {30'd0, reg_commit, reg_enable};
      ADDR_STATUS: read_value = {27'd0, status};
      ADDR_WIDTH: read_value = {23'd0, reg_width};
      ADDR_HEIGHT: read_value = {24'd0, reg_height};
      ADDR_RANGE: read_value = {26'd0, reg_range};
      ADDR_SHIFT: read_value = {25'd0, reg_hshift, 1'b0, reg_vshift};
      ADDR_V_OFFSET: read_value = {12'd0, reg_voffset};
      ADDR_H_OFFSET: read_value = {12'd0, reg_hoffset};
      ADDR_V_TABLE_LO: read_value = reg_vtable[31:0];
      ADDR_V_TABLE_HI: read_value = reg_vtable[63:32];
      ADDR_H_TABLE_LO: read_value = reg_htable[31:0];
      ADDR_H_TABLE_HI: read_value = reg_htable[63:32];
      ADDR_REVISION: read_value = {24'd0, revision};
      default: read_value = 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] clamp(logic [31:0] value, logic [31:0] low, logic [31:0] high);
    if (value < low) begin
      clamp = low;
    end else if (value > high) begin
      clamp = high;
    end else begin
      clamp = value;
    end
  endfunction

  // write channel: both ready flags rise together, one cycle after address and data are both valid
  logic        write_ready;
  logic [5:0]  write_word;
  logic [31:0] merged;
  logic        settings_word;
  logic        write_blocked;
  logic        write_settings;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_word = s_axi_awaddr[7:2];

  always_comb begin
    merged = read_value(write_word);
    for (int b = 0; b < 4; b++) begin
      if (s_axi_wstrb[b]) begin
        merged[8*b +: 8] = s_axi_wdata[8*b +: 8];
      end
    end
  end

  assign settings_word = write_word >= ADDR_WIDTH && write_word <= ADDR_H_TABLE_HI;
  assign write_blocked = settings_word && reg_commit;
  assign write_settings = write_ready && settings_word && !reg_commit;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
      if (write_ready) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_blocked ? 2'b10 : 2'b00;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // control and status clear
  logic write_control;
  logic write_status;

  assign write_control = write_ready && write_word == ADDR_CONTROL;
  assign write_status = write_ready && write_word == ADDR_STATUS;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      reg_enable <= 1'b0;
      reg_commit <= 1'b0;
      status_clear <= 3'b000;
    end else begin
      if (write_control) begin
        reg_enable <= merged[0];
      end
      if (commit_taken) begin
        reg_commit <= 1'b0;
      end else if (write_control) begin
        reg_commit <= merged[1];
      end
      // a one in bits 2 to 4 of STATUS clears that flag
      status_clear <= write_status ? {3{s_axi_wstrb[0]}} & s_axi_wdata[4:2] : 3'b000;
    end
  end

  // settings; the gates stay open in reset so that the reset values load
  logic       bank_enable;
  logic [3:0] bank_gclk;

  assign bank_enable = write_ready || !rst_n;

  for (genvar i = 0; i < 4; i++) begin : g_bank_gate
    asw_clock_gate u_cg_bank (
      .clk    (aclk),
      .enable (bank_enable),
      .test_en(test_en),
      .gclk   (bank_gclk[i])
    );
  end

  always_ff @(posedge bank_gclk[0]) begin
    if (!rst_n) begin
      reg_width <= 9'd376;
      reg_height <= 8'd240;
      reg_range <= 6'd32;
      reg_vshift <= 3'd2;
      reg_hshift <= 3'd2;
    end else if (write_settings) begin
      case (write_word)
        ADDR_WIDTH: reg_width <= 9'(clamp(merged, 32'd64, 32'd376));
        ADDR_HEIGHT: reg_height <= 8'(clamp(merged, 32'd8, 32'd240));
        ADDR_RANGE: reg_range <= 6'(clamp(merged, 32'd1, 32'd32));
        ADDR_SHIFT: begin
          reg_vshift <= merged[2:0];
          reg_hshift <= merged[6:4];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge bank_gclk[1]) begin
    if (!rst_n) begin
      reg_voffset <= 20'h43210;
      reg_hoffset <= 20'h43210;
    end else if (write_settings && write_word == ADDR_V_OFFSET) begin
      reg_voffset <= merged[19:0];
    end else if (write_settings && write_word == ADDR_H_OFFSET) begin
      reg_hoffset <= merged[19:0];
    end
  end

  always_ff @(posedge bank_gclk[2]) begin
    if (!rst_n) begin
      reg_vtable <= 64'h01234567_89abcdef;
    end else if (write_settings && write_word == ADDR_V_TABLE_LO) begin
      reg_vtable[31:0] <= merged;
    end else if (write_settings && write_word == ADDR_V_TABLE_HI) begin
      reg_vtable[63:32] <= merged;
    end
  end

  always_ff @(posedge bank_gclk[3]) begin
    if (!rst_n) begin
      reg_htable <= 64'h01234567_89abcdef;
    end else if (write_settings && write_word == ADDR_H_TABLE_LO) begin
      reg_htable[31:0] <= merged;
    end else if (write_settings && write_word == ADDR_H_TABLE_HI) begin
      reg_htable[63:32] <= merged;
    end
  end

  // read channel
  logic        read_gclk;
  logic [31:0] read_next;
  logic        read_load;

  assign s_axi_rresp = 2'b00;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (s_axi_arready && s_axi_arvalid) begin
        s_axi_arready <= 1'b0;
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_arready <= 1'b1;
        s_axi_rvalid <= 1'b0;
      end else if (!s_axi_rvalid) begin
        s_axi_arready <= 1'b1;
      end
    end
  end

  // The data register follows the address while the port waits, and holds once the read is taken. Its gate
  // opens only when the value changes, because the port waits with one address for most of its time.
  assign read_next = read_value(s_axi_araddr[7:2]);
  assign read_load = s_axi_arready && read_next != s_axi_rdata;

  asw_clock_gate u_cg_read (
    .clk    (aclk),
    .enable (read_load),
    .test_en(test_en),
    .gclk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    s_axi_rdata <= read_next;
  end

endmodule
