module ccd_stream_out
  import ccd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          issue_valid,
  input  logic [6:0]                    issue_slot,
  output logic                          credit_avail,

  input  logic                          norm_valid,
  input  logic                          norm_second,
  input  logic                          norm_tag,
  input  logic                          norm_last,
  input  logic [LANES-1:0][15:0]        norm_g,

  output logic [63:0]                   m_coh_tdata,
  output logic                          m_coh_tvalid,
  output logic                          m_coh_tlast,
  input  logic                          m_coh_tready,

  output logic                          tag_window_out,
  output logic                          tile_out_done
);

  localparam int STORE_BEATS = FIFO_BEATS - 1;
  localparam int CREDITS = 2 * FIFO_BEATS;

  // earlier group of a beat
  logic [31:0] pair_g;
  logic        pair_tag;

  always_ff @(posedge clk) begin
    if (norm_valid && !norm_second) begin
      pair_g <= norm_g;
      pair_tag <= norm_tag;
    end
  end

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_tag;

  assign beat_valid = norm_valid && norm_second;
  assign beat_data = {norm_g, pair_g};
  assign beat_last = norm_last;
  assign beat_tag = pair_tag;

  // output fifo, head in the port register
  logic [63:0] store_data [STORE_BEATS];
  logic        store_last [STORE_BEATS];
  logic        store_tag [STORE_BEATS];
  logic [3:0]  store_read;
  logic [3:0]  store_write;
  logic [3:0]  store_count;
  logic        head_free;
  logic        head_from_store;
  logic        head_from_beat;
  logic        store_push;
  logic        store_pop;
  logic [63:0] store_head_data;
  logic        store_head_last;
  logic        store_head_tag;

  always_comb begin
    store_head_data = '0;
    store_head_last = 1'b0;
    store_head_tag = 1'b0;
    for (int index = 0; index < STORE_BEATS; index++) begin
      if (store_read == 4'(index)) begin
        store_head_data = store_data[index];
        store_head_last = store_last[index];
        store_head_tag = store_tag[index];
      end
    end
  end

  always_comb begin
    head_free = !m_coh_tvalid || m_coh_tready;
    head_from_store = head_free && (store_count != 4'd0);
    head_from_beat = head_free && (store_count == 4'd0) && beat_valid;
    store_pop = head_from_store;
    store_push = beat_valid && !head_from_beat;
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      m_coh_tdata <= store_head_data;
    end else if (head_from_beat) begin
      m_coh_tdata <= beat_data;
    end
    if (store_push) begin
      store_data[store_write] <= beat_data;
      store_last[store_write] <= beat_last;
      store_tag[store_write] <= beat_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_coh_tvalid <= 1'b0;
      m_coh_tlast <= 1'b0;
      store_read <= '0;
      store_write <= '0;
      store_count <= '0;
      tag_window_out <= 1'b0;
      tile_out_done <= 1'b0;
    end else begin
      if (head_from_store) begin
        m_coh_tlast <= store_head_last;
      end else if (head_from_beat) begin
        m_coh_tlast <= beat_last;
      end
      if (head_free) begin
        m_coh_tvalid <= head_from_store || head_from_beat;
      end
      if (store_pop) begin
        store_read <= (store_read == 4'(STORE_BEATS - 1)) ? 4'd0 : store_read + 4'd1;
      end
      if (store_push) begin
        store_write <= (store_write == 4'(STORE_BEATS - 1)) ? 4'd0 : store_write + 4'd1;
      end
      store_count <= store_count + 4'(store_push) - 4'(store_pop);
      tag_window_out <= (head_from_store && store_head_tag) || (head_from_beat && beat_tag);
      tile_out_done <= m_coh_tvalid && m_coh_tready && m_coh_tlast;
    end
  end

  // group credits
  logic [5:0] credits;
  logic [5:0] credits_next;
  logic       credit_take;
  logic       credit_return;

  assign credit_take = issue_valid && (issue_slot >= 7'd2);
  assign credit_return = m_coh_tvalid && m_coh_tready;
  assign credits_next = credits - 6'(credit_take) + {4'd0, credit_return, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'(CREDITS);
      credit_avail <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_avail <= (credits_next != 6'd0);
    end
  end

  // credits bound the fifo
  // the state before the first reset is arbitrary, so the checks start after it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(store_push && store_count == 4'(STORE_BEATS)));
      assert (!(credit_take && credits == 6'd0));
    end
  end

endmodule
