module asw_disp_out
  import asw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [8:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic        frame_start,
  input  logic        row_done,
  output logic        ro_read,
  output logic [8:0]  ro_count,
  input  logic        ro_data_valid,
  input  logic [14:0] ro_data,
  output logic        ro_busy,
  output logic        ro_done,
  output logic        frame_done,
  output logic        disp_out_valid,
  input  logic        disp_out_ready,
  output logic [15:0] disp_out_data,
  output logic        disp_out_sof,
  output logic        disp_out_eol
);

  localparam int DEPTH = 4;

  // read issue against free entries; a transfer in this cycle frees its entry for a read in the same cycle
  logic       transfer;
  logic [2:0] credits;
  logic       read_last;
  logic       sof_pending;

  assign transfer = disp_out_valid && disp_out_ready;
  assign ro_read = ro_busy && (credits != 3'd0 || transfer);
  assign read_last = ro_count == cfg_width - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_busy <= 1'b0;
      ro_count <= 9'd0;
      ro_done <= 1'b0;
      credits <= 3'(DEPTH);
      sof_pending <= 1'b0;
    end else begin
      ro_done <= ro_read && read_last;
      if (row_done) begin
        ro_busy <= 1'b1;
        ro_count <= 9'd0;
      end else if (ro_read) begin
        ro_count <= ro_count + 9'd1;
        if (read_last) begin
          ro_busy <= 1'b0;
        end
      end
      if (ro_read && !transfer) begin
        credits <= credits - 3'd1;
      end else if (transfer && !ro_read) begin
        credits <= credits + 3'd1;
      end
      if (frame_start) begin
        sof_pending <= 1'b1;
      end else if (ro_read) begin
        sof_pending <= 1'b0;
      end
    end
  end

  // entry of each read in flight, with its frame and row flags
  logic [1:0] issue_slot;
  logic [1:0] slot_1;
  logic [1:0] slot_2;
  logic       read_1;
  logic       read_2;
  logic       sof_1;
  logic       sof_2;
  logic       sof_3;
  logic       eol_1;
  logic       eol_2;
  logic       eol_3;
  logic [DEPTH-1:0] entry_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 2'd0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      entry_load <= '0;
    end else begin
      if (ro_read) begin
        issue_slot <= issue_slot + 2'd1;
      end
      read_1 <= ro_read;
      read_2 <= read_1;
      entry_load <= read_2 ? DEPTH'(1) << slot_2 : '0;
    end
  end

  logic gclk_1;
  logic gclk_2;
  logic gclk_3;

  asw_clock_gate u_cg_1 (
    .clk    (clk),
    .enable (ro_busy),
    .test_en(test_en),
    .gclk   (gclk_1)
  );

  asw_clock_gate u_cg_2 (
    .clk    (clk),
    .enable (read_1),
    .test_en(test_en),
    .gclk   (gclk_2)
  );

  asw_clock_gate u_cg_3 (
    .clk    (clk),
    .enable (read_2),
    .test_en(test_en),
    .gclk   (gclk_3)
  );

  // the first stage loads on every cycle of a read-out, and read_1 tells which loads were reads
  always_ff @(posedge gclk_1) begin
    slot_1 <= issue_slot;
    sof_1 <= sof_pending;
    eol_1 <= read_last;
  end

  always_ff @(posedge gclk_2) begin
    slot_2 <= slot_1;
    sof_2 <= sof_1;
    eol_2 <= eol_1;
  end

  always_ff @(posedge gclk_3) begin
    sof_3 <= sof_2;
    eol_3 <= eol_2;
  end

  // output fifo
  logic [17:0] fifo_entry [DEPTH];
  logic [1:0]  read_ptr;
  logic [2:0]  count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_gclk;
    logic [17:0] value;

    asw_clock_gate u_cg_entry (
      .clk    (clk),
      .enable (entry_load[i]),
      .test_en(test_en),
      .gclk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value <= {ro_data[14:5] == 10'd1023, ro_data, sof_3, eol_3};
    end

    assign fifo_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (transfer) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (|entry_load && !transfer) begin
        count <= count + 3'd1;
      end else if (transfer && !(|entry_load)) begin
        count <= count - 3'd1;
      end
    end
  end

  assign disp_out_valid = count != 3'd0;
  assign disp_out_data = fifo_entry[read_ptr][17:2];
  assign disp_out_sof = disp_out_valid && fifo_entry[read_ptr][1];
  assign disp_out_eol = disp_out_valid && fifo_entry[read_ptr][0];

  // frame end at the transfer of the last row's eol; rows are counted a cycle late, which is safe
  // because two eols are always at least a row width apart
  logic [7:0] out_row;
  logic       eol_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_row <= 8'd0;
      eol_taken <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      eol_taken <= transfer && disp_out_eol;
      frame_done <= transfer && disp_out_eol && out_row == cfg_height - 8'd1;
      if (frame_start) begin
        out_row <= 8'd0;
      end else if (eol_taken) begin
        out_row <= out_row + 8'd1;
      end
    end
  end

  // checks
  // live from the first reset on, because before it the state is arbitrary
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(row_done && ro_busy))
        else $error("row_done while a read-out is running");
      assert (ro_data_valid == |entry_load)
        else $error("read data out of step with the reads issued");
      assert (!(|entry_load && count == 3'(DEPTH) && !transfer))
        else $error("output fifo overflow");
    end
  end
`endif

endmodule
