module asw_sched
  import asw_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic [8:0]        cfg_width,
  input  logic [7:0]        cfg_height,
  input  logic [5:0]        cfg_range,
  input  logic              frame_start,
  input  logic [7:0]        rows_in,
  input  logic              wr_valid,
  output logic              wr_grant,
  input  logic [7:0]        wr_row,
  input  logic [3:0]        wr_slot,
  input  logic [8:0]        wr_col,
  input  logic [7:0]        wr_ref,
  input  logic [7:0]        wr_tgt,
  input  logic              ro_busy,
  input  logic [8:0]        ro_count,
  input  logic              ro_done,
  output logic              cmd_valid,
  output logic              cmd_write,
  output logic              cmd_read_ref,
  output logic              cmd_read_tgt,
  output logic [8:0]        cmd_addr_ref,
  output logic [8:0]        cmd_addr_tgt,
  output logic [3:0]        cmd_slot,
  output logic [7:0]        cmd_data_ref,
  output logic [7:0]        cmd_data_tgt,
  output logic [3:0]        cmd_rot_base,
  output logic [TAPS-1:0]   cmd_row_mask,
  output logic signed [9:0] cmd_col_ref,
  output logic signed [9:0] cmd_col_tgt,
  output tag_t              cmd_tag,
  output logic              datapath_en
);

  localparam logic [5:0] LANE_STEP = 6'(LANES);

  // frame settings
  logic       frame_gclk;
  logic [4:0] last_pass;
  logic [8:0] last_image_col;
  logic [8:0] last_col;

  asw_clock_gate u_cg_frame (
    .clk    (clk),
    .enable (frame_start),
    .test_en(test_en),
    .gclk   (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    last_pass <= 5'((cfg_range - 6'd1) / LANE_STEP);
    last_image_col <= cfg_width - 9'd1;
    last_col <= cfg_width + 9'd3;
  end

  // position in the frame
  logic            active;
  logic [7:0]      row;
  logic [4:0]      pass_index;
  logic [5:0]      pass_offset;
  logic [8:0]      col;
  logic            col_in_frame;
  logic [3:0]      rot_base;
  logic [TAPS-1:0] row_mask;
  logic [7:0]      row_need;
  logic [7:0]      write_limit;
  logic            ro_wait;

  // issue decision
  logic              write_go;
  logic              col_go;
  logic              issue;
  logic              row_ready;
  logic              readout_ok;
  logic              pass_first;
  logic              pass_last;
  logic              pass_end;
  logic              row_end;
  logic signed [9:0] col_tgt;

  assign col_tgt = $signed({1'b0, col}) - $signed({4'd0, pass_offset});
  assign pass_first = pass_index == 5'd0;
  assign pass_last = pass_index == last_pass;
  assign pass_end = col == last_col;
  assign row_end = pass_end && pass_last;
  assign row_ready = rows_in >= row_need;
  assign readout_ok = !ro_wait || !pass_first || !col_in_frame || (ro_busy && ro_count > col);

  // a slot may be overwritten once the row that held it is no longer in any window
  assign write_go = wr_valid && (wr_row < 8'd10 || wr_row < write_limit);
  assign col_go = active && row_ready && readout_ok && !write_go;
  assign issue = write_go || col_go;
  assign wr_grant = write_go;

  // The position registers sit behind three gates by how often they change: the column at every issue, the
  // pass at the end of a pass, and the row at the end of a row. Each gate stays open during reset and at a
  // frame's start, so that the synchronous resets behind it act.
  logic col_load;
  logic pass_load;
  logic row_load;
  logic position_col_gclk;
  logic position_pass_gclk;
  logic position_row_gclk;

  assign col_load = !rst_n || frame_start || col_go;
  assign pass_load = !rst_n || frame_start || (col_go && pass_end);
  assign row_load = !rst_n || frame_start || (col_go && row_end);

  asw_clock_gate u_cg_position_col (
    .clk    (clk),
    .enable (col_load),
    .test_en(test_en),
    .gclk   (position_col_gclk)
  );

  asw_clock_gate u_cg_position_pass (
    .clk    (clk),
    .enable (pass_load),
    .test_en(test_en),
    .gclk   (position_pass_gclk)
  );

  asw_clock_gate u_cg_position_row (
    .clk    (clk),
    .enable (row_load),
    .test_en(test_en),
    .gclk   (position_row_gclk)
  );

  always_ff @(posedge position_col_gclk) begin
    if (!rst_n || frame_start) begin
      col <= 9'd0;
      col_in_frame <= 1'b1;
    end else if (!pass_end) begin
      col <= col + 9'd1;
      if (col == last_image_col) begin
        col_in_frame <= 1'b0;
      end
    end else begin
      col <= 9'd0;
      col_in_frame <= 1'b1;
    end
  end

  always_ff @(posedge position_pass_gclk) begin
    if (!rst_n || frame_start || pass_last) begin
      pass_index <= 5'd0;
      pass_offset <= 6'd0;
    end else begin
      pass_index <= pass_index + 5'd1;
      pass_offset <= pass_offset + LANE_STEP;
    end
  end

  always_ff @(posedge position_row_gclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 8'd0;
      rot_base <= 4'd6;
      row_mask <= 9'b1_1111_0000;
      row_need <= 8'd5;
      write_limit <= 8'd6;
    end else if (frame_start) begin
      active <= 1'b1;
      row <= 8'd0;
      rot_base <= 4'd6;
      row_mask <= 9'b1_1111_0000;
      row_need <= 8'd5;
      write_limit <= 8'd6;
    end else begin
      row <= row + 8'd1;
      rot_base <= (rot_base == 4'd9) ? 4'd0 : rot_base + 4'd1;
      row_mask <= {row_need != cfg_height, row_mask[TAPS-1:1]};
      row_need <= (row_need == cfg_height) ? row_need : row_need + 8'd1;
      write_limit <= write_limit + 8'd1;
      active <= row + 8'd1 != cfg_height;
    end
  end

  // read-out wait, set by the end of a row and cleared when its read-out ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_wait <= 1'b0;
    end else if (frame_start) begin
      ro_wait <= 1'b0;
    end else if (col_go && row_end) begin
      ro_wait <= 1'b1;
    end else if (ro_done) begin
      ro_wait <= 1'b0;
    end
  end

  // command register, control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_read_ref <= 1'b0;
      cmd_read_tgt <= 1'b0;
    end else begin
      cmd_valid <= col_go;
      cmd_write <= write_go;
      cmd_read_ref <= col_go && col_in_frame;
      cmd_read_tgt <= col_go && col_in_frame && !col_tgt[9];
    end
  end

  // command addresses
  logic addr_gclk;

  asw_clock_gate u_cg_addr (
    .clk    (clk),
    .enable (issue),
    .test_en(test_en),
    .gclk   (addr_gclk)
  );

  always_ff @(posedge addr_gclk) begin
    cmd_addr_ref <= write_go ? wr_col : col;
    cmd_addr_tgt <= write_go ? wr_col : col_tgt[8:0];
  end

  // write data
  logic write_gclk;

  asw_clock_gate u_cg_write (
    .clk    (clk),
    .enable (write_go),
    .test_en(test_en),
    .gclk   (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    cmd_slot <= wr_slot;
    cmd_data_ref <= wr_ref;
    cmd_data_tgt <= wr_tgt;
  end

  // column fields and tag
  logic col_gclk;

  asw_clock_gate u_cg_col (
    .clk    (clk),
    .enable (col_go),
    .test_en(test_en),
    .gclk   (col_gclk)
  );

  always_ff @(posedge col_gclk) begin
    cmd_rot_base <= rot_base;
    cmd_row_mask <= row_mask;
    cmd_col_ref <= $signed({1'b0, col});
    cmd_col_tgt <= col_tgt;
    cmd_tag.col <= col;
    cmd_tag.pass <= pass_index;
    cmd_tag.first <= pass_first;
    cmd_tag.last <= pass_last;
  end

  // datapath clock, held on until the last column has left the lanes; open during reset so that
  // the synchronous resets behind it act
  localparam int DRAIN = LANE_LAT + LB_LAT + WEIGHT_LAT + 4;

  logic [5:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 6'd0;
      datapath_en <= 1'b1;
    end else begin
      if (col_go) begin
        drain <= 6'(DRAIN);
      end else if (drain != 6'd0) begin
        drain <= drain - 6'd1;
      end
      datapath_en <= col_go || drain != 6'd0;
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
      assert (!(frame_start && active))
        else $error("frame start while rows of the previous frame are pending");
      assert (!(cmd_write && (cmd_read_ref || cmd_read_tgt)))
        else $error("read and write in one line-buffer command");
    end
  end
`endif

endmodule
