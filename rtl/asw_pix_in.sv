module asw_pix_in
  import asw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [15:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        reg_enable,
  input  logic        reg_commit,
  input  logic [8:0]  reg_width,
  input  logic [7:0]  reg_height,
  input  logic [5:0]  reg_range,
  input  logic [2:0]  reg_vshift,
  input  logic [2:0]  reg_hshift,
  input  logic [19:0] reg_voffset,
  input  logic [19:0] reg_hoffset,
  input  logic [63:0] reg_vtable,
  input  logic [63:0] reg_htable,
  input  logic        axi_rst_n,
  output logic        commit_taken,
  input  logic [2:0]  status_clear,
  output logic [4:0]  status,
  output logic [8:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [5:0]  cfg_range,
  output logic [2:0]  cfg_vshift,
  output logic [2:0]  cfg_hshift,
  output logic [19:0] cfg_voffset,
  output logic [19:0] cfg_hoffset,
  output logic [63:0] cfg_vtable,
  output logic [63:0] cfg_htable,
  output logic        frame_start,
  input  logic        frame_done,
  output logic        wr_valid,
  input  logic        wr_grant,
  output logic [7:0]  wr_row,
  output logic [3:0]  wr_slot,
  output logic [8:0]  wr_col,
  output logic [7:0]  wr_ref,
  output logic [7:0]  wr_tgt,
  output logic [7:0]  rows_in
);

  localparam int DEPTH = 32;

  typedef enum logic [1:0] {
    OUTSIDE,
    INSIDE,
    PADDING
  } frame_state_t;

  // input register
  // It follows the port while ready is high, so its gate opens only on a new value; the queue entry that
  // takes it loads with the registered push.
  logic        push;
  logic        input_gclk;
  logic [16:0] input_next;
  logic        input_load;
  logic [16:0] input_entry;

  assign push = pix_in_valid && pix_in_ready;
  assign input_next = {pix_in_sof, pix_in_data};
  assign input_load = pix_in_ready && input_next != input_entry;

  asw_clock_gate u_cg_input (
    .clk    (clk),
    .enable (input_load),
    .test_en(test_en),
    .gclk   (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    input_entry <= input_next;
  end

  // fifo storage, one gate an entry, selected one cycle ahead of the data
  logic [DEPTH-1:0] entry_load;
  logic [16:0]      fifo_entry [DEPTH];
  logic [4:0]       write_ptr;
  logic [4:0]       read_ptr;
  logic [5:0]       reserved;
  logic [5:0]       stored;
  logic             pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_gclk;
    logic [16:0] value;

    asw_clock_gate u_cg_entry (
      .clk    (clk),
      .enable (entry_load[i]),
      .test_en(test_en),
      .gclk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value <= input_entry;
    end

    assign fifo_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_load <= '0;
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      reserved <= 6'd0;
      stored <= 6'd0;
    end else begin
      entry_load <= push ? DEPTH'(1) << write_ptr : '0;
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
      if (push && !pop) begin
        reserved <= reserved + 6'd1;
      end else if (pop && !push) begin
        reserved <= reserved - 6'd1;
      end
      if (|entry_load && !pop) begin
        stored <= stored + 6'd1;
      end else if (pop && !(|entry_load)) begin
        stored <= stored - 6'd1;
      end
    end
  end

  logic        head_valid;
  logic        head_sof;
  logic [15:0] head_data;

  assign head_valid = stored != 6'd0;
  assign head_sof = fifo_entry[read_ptr][16];
  assign head_data = fifo_entry[read_ptr][15:0];

  // frame alignment
  frame_state_t state;
  frame_state_t state_next;
  logic         busy;
  logic         loaded;
  logic         ended_by_count;
  logic         request_free;
  logic         start;
  logic         load_pixel;
  logic         drop;
  logic         pad;
  logic [8:0]   in_col;
  logic [7:0]   in_row;
  logic [3:0]   in_slot;
  logic         in_row_end;
  logic         in_frame_end;

  assign request_free = !wr_valid || wr_grant;
  assign in_row_end = in_col == cfg_width - 9'd1;
  assign in_frame_end = in_row_end && in_row == cfg_height - 8'd1;

  always_comb begin
    state_next = state;
    start = 1'b0;
    load_pixel = 1'b0;
    drop = 1'b0;
    pad = 1'b0;
    case (state)
      OUTSIDE: begin
        if (head_valid && !head_sof) begin
          drop = 1'b1;
        end else if (head_valid && !busy && request_free) begin
          if (reg_enable && (reg_commit || loaded)) begin
            start = 1'b1;
            state_next = INSIDE;
          end else begin
            drop = 1'b1;
          end
        end
      end
      INSIDE: begin
        if (head_valid && head_sof) begin
          state_next = PADDING;
        end else if (head_valid && request_free) begin
          load_pixel = 1'b1;
          if (in_frame_end) begin
            state_next = OUTSIDE;
          end
        end
      end
      PADDING: begin
        if (request_free) begin
          pad = 1'b1;
          if (in_frame_end) begin
            state_next = OUTSIDE;
          end
        end
      end
      default: begin
        state_next = OUTSIDE;
      end
    endcase
  end

  assign pop = start || load_pixel || drop;

  logic starting;
  logic copying;
  logic taken_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OUTSIDE;
      in_col <= 9'd0;
      in_row <= 8'd0;
      in_slot <= 4'd0;
      starting <= 1'b0;
      copying <= 1'b0;
      frame_start <= 1'b0;
      taken_hold <= 1'b0;
      commit_taken <= 1'b0;
    end else begin
      state <= state_next;
      starting <= start;
      copying <= start && reg_commit;
      frame_start <= starting;
      taken_hold <= copying;
      commit_taken <= copying || taken_hold;
      if (start) begin
        in_col <= 9'd1;
        in_row <= 8'd0;
        in_slot <= 4'd0;
      end else if (load_pixel || pad) begin
        if (!in_row_end) begin
          in_col <= in_col + 9'd1;
        end else begin
          in_col <= 9'd0;
          in_row <= in_row + 8'd1;
          in_slot <= (in_slot == 4'd9) ? 4'd0 : in_slot + 4'd1;
        end
      end
    end
  end

  // a pop frees the place of a push in the same cycle, so that pop arrives last in the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_in_ready <= 1'b0;
    end else begin
      pix_in_ready <= state_next != PADDING && (pop || reserved < 6'(DEPTH - 1) || (reserved == 6'(DEPTH - 1) && !push));
    end
  end

  // write request, held until granted
  logic       request_load;
  logic       request_gclk;
  logic       wr_row_end;

  assign request_load = start || load_pixel || pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      rows_in <= 8'd0;
    end else begin
      if (request_load) begin
        wr_valid <= 1'b1;
      end else if (wr_grant) begin
        wr_valid <= 1'b0;
      end
      if (start) begin
        rows_in <= 8'd0;
      end else if (wr_grant && wr_row_end) begin
        rows_in <= rows_in + 8'd1;
      end
    end
  end

  asw_clock_gate u_cg_request (
    .clk    (clk),
    .enable (request_load),
    .test_en(test_en),
    .gclk   (request_gclk)
  );

  // the first pixel of a frame is never a row end, so start ignores the widths, which are copied a cycle later
  always_ff @(posedge request_gclk) begin
    wr_col <= start ? 9'd0 : in_col;
    wr_row <= start ? 8'd0 : in_row;
    wr_slot <= start ? 4'd0 : in_slot;
    wr_row_end <= !start && in_row_end;
    wr_ref <= pad ? 8'd0 : head_data[7:0];
    wr_tgt <= pad ? 8'd0 : head_data[15:8];
  end

  // settings copy
  logic [1:0] copy_gclk;
  logic [1:0] table_gclk;

  for (genvar i = 0; i < 2; i++) begin : g_copy_gate
    asw_clock_gate u_cg_copy (
      .clk    (clk),
      .enable (copying),
      .test_en(test_en),
      .gclk   (copy_gclk[i])
    );

    asw_clock_gate u_cg_table (
      .clk    (clk),
      .enable (copying),
      .test_en(test_en),
      .gclk   (table_gclk[i])
    );
  end

  // the frame size has a reset value because the pixel after a frame's first one is counted before the copy lands
  logic size_load;
  logic size_gclk;

  assign size_load = !rst_n || copying;

  asw_clock_gate u_cg_size (
    .clk    (clk),
    .enable (size_load),
    .test_en(test_en),
    .gclk   (size_gclk)
  );

  always_ff @(posedge size_gclk) begin
    if (!rst_n) begin
      cfg_width <= 9'd376;
      cfg_height <= 8'd240;
    end else if (copying) begin
      cfg_width <= reg_width;
      cfg_height <= reg_height;
    end
  end

  always_ff @(posedge copy_gclk[0]) begin
    cfg_range <= reg_range;
    cfg_vshift <= reg_vshift;
    cfg_hshift <= reg_hshift;
    cfg_voffset <= reg_voffset;
  end

  always_ff @(posedge copy_gclk[1]) begin
    cfg_hoffset <= reg_hoffset;
  end

  always_ff @(posedge table_gclk[0]) begin
    cfg_vtable <= reg_vtable;
  end

  always_ff @(posedge table_gclk[1]) begin
    cfg_htable <= reg_htable;
  end

  // status
  logic sof_early;
  logic sof_missing;

  // clear of the sticky flags
  // status_clear comes from the aclk domain as a registered pulse, which is high for two clk cycles. Each
  // flag's clear acts on the first of them only, so that an event on the second cycle is kept. The
  // flop per flag holds the clear of the cycle before.
  logic clear_early_taken;
  logic clear_missing_taken;
  logic clear_done_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_early_taken <= 1'b0;
      clear_missing_taken <= 1'b0;
      clear_done_taken <= 1'b0;
    end else begin
      clear_early_taken <= status_clear[0];
      clear_missing_taken <= status_clear[1];
      clear_done_taken <= status_clear[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      loaded <= 1'b0;
      ended_by_count <= 1'b0;
      sof_early <= 1'b0;
      sof_missing <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (frame_done) begin
        busy <= 1'b0;
      end
      if (!axi_rst_n) begin
        loaded <= 1'b0;
      end else if (copying) begin
        loaded <= 1'b1;
      end
      if (load_pixel && in_frame_end) begin
        ended_by_count <= 1'b1;
      end else if (drop || start) begin
        ended_by_count <= 1'b0;
      end
      if (state == INSIDE && head_valid && head_sof) begin
        sof_early <= 1'b1;
      end else if (status_clear[0] && !clear_early_taken) begin
        sof_early <= 1'b0;
      end
      if (drop && !head_sof && ended_by_count) begin
        sof_missing <= 1'b1;
      end else if (status_clear[1] && !clear_missing_taken) begin
        sof_missing <= 1'b0;
      end
    end
  end

  // frame end flag: sticky, set on the edge that clears busy
  logic frame_done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done_seen <= 1'b0;
    end else begin
      if (frame_done) begin
        frame_done_seen <= 1'b1;
      end else if (status_clear[2] && !clear_done_taken) begin
        frame_done_seen <= 1'b0;
      end
    end
  end

  assign status = {frame_done_seen, sof_missing, sof_early, loaded, busy};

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
      assert (!(pop && !head_valid))
        else $error("fifo popped while empty");
      assert (!(push && reserved == 6'(DEPTH)))
        else $error("fifo pushed while full");
      assert (!(start && wr_valid))
        else $error("frame start with a write request pending");
    end
  end
`endif

endmodule
