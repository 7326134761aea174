  real port_period [4];
  real port_phase [4];
  bit lane_run [16];
  bit lane_stopped [16];
  bit lane_live [16];
  logic [127:0] lane_acc [16];
  int lane_bits [16];
  logic [127:0] lane_pre [16][$];
  int lane_pre_len [16][$];
  int lane_map [4][4];
  logic [65:0] lane_q [16][$];
  int lane_tag [16][$];
  int lane_row [16][$];
  int lane_end_bits [16][$];
  int lane_end_row [16][$];
  // row of the last block completed by the last word taken, and the same one, two and three words earlier
  int lane_rows_done [16][4];
  bit lane_hold [16];
  bit lane_half [16];
  bit lane_paused [16];
  int lane_skipped [16];
  int lane_skip_until [16];
  real lane_write_ns [16];
  int port_rows [4];
  int lane_trace_left [16];
  int lane_trace_id [16];
  int bad_header_left [16];
  bit marker_spoil [16][$];
  logic [57:0] scrambler [4];
  int am_spacing_tx [4];
  int am_count [4];
  logic [64:0] tx_items [4][$];
  int tx_item_tag [4][$];
  int tx_pending [4][$];

  localparam logic [1:0] HDR_DATA = 2'b10;
  localparam logic [1:0] HDR_CTRL = 2'b01;
  localparam logic [7:0] IDLE_TYPE = 8'h1E;

  function automatic logic [63:0] marker_payload(int tx_lane);
    logic [23:0] m;
    logic [7:0] bip;
    case (tx_lane)
      0: m = {8'h47, 8'h76, 8'h90};
      1: m = {8'hE6, 8'hC4, 8'hF0};
      2: m = {8'h9B, 8'h65, 8'hC5};
      default: m = {8'h3D, 8'h79, 8'hA2};
    endcase
    bip = 8'(rand64());
    return {~bip, ~m, bip, m};
  endfunction

  // x^58 + x^39 + 1 over the aggregate stream, bit 0 first
  function automatic logic [63:0] scramble(int p, logic [63:0] d);
    logic [57:0] h;
    logic [63:0] s;
    h = scrambler[p];
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      s[i] = d[i] ^ h[38] ^ h[57];
      h = {h[56:0], s[i]};
    end
    scrambler[p] = h;
    return s;
  endfunction

  function automatic void push_item(int p, bit control, logic [63:0] payload, int tag);
    tx_items[p].push_back({control, payload});
    tx_item_tag[p].push_back(tag);
  endfunction

  // records to data words
  function automatic void flush_pending(int p);
    int id;
    int flip;
    logic [63:0] w2;
    logic [31:0] low;
    while (tx_pending[p].size() > 0) begin
      id = tx_pending[p].pop_front();
      if (id < 0) begin
        push_item(p, 1'b1, {56'd0, 8'(-1 - id)}, -1);
        continue;
      end
      low = {16'(sights[id].len), 2'b00, 6'(sights[id].seg), 2'b00, 6'(sights[id].tap)};
      w2 = {record_crc(sights[id].digest, sights[id].raw, low), low};
      if ((sights[id].flags & F_BAD_CRC) != 0) begin
        flip = 32 + rand_below(32);
        w2[flip] = !w2[flip];
      end
      push_item(p, 1'b0, sights[id].digest, -1);
      if ((sights[id].flags & F_DROP_WORD) == 0)
        push_item(p, 1'b0, sights[id].raw, -1);
      push_item(p, 1'b0, w2, id);
      if ((sights[id].flags & F_ADD_WORD) != 0)
        push_item(p, 1'b0, rand64(), -1);
    end
  endfunction

  // next row of blocks
  function automatic void make_row(int p);
    logic [65:0] blk [4];
    int tag [4];
    logic [64:0] item;
    logic [65:0] block;
    bit marker_row;
    flush_pending(p);
    marker_row = am_count[p] >= am_spacing_tx[p];
    if (marker_row) begin
      for (int t = 0; t < 4; t++) begin
        blk[t] = {marker_payload(t), HDR_CTRL};
        tag[t] = -1;
      end
      am_count[p] = 0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (tx_items[p].size() > 0) begin
          item = tx_items[p].pop_front();
          tag[t] = tx_item_tag[p].pop_front();
        end else begin
          item = {1'b1, 56'd0, IDLE_TYPE};
          tag[t] = -1;
        end
        blk[t] = {scramble(p, item[63:0]), item[64] ? HDR_CTRL : HDR_DATA};
        if (tag[t] >= 0)
          note_dealt(tag[t]);
      end
      am_count[p]++;
    end
    // a spoiled marker has one bit of M0 flipped, so it is no marker at all
    for (int k = 0; k < 4; k++) begin
      block = blk[lane_map[p][k]];
      if (marker_row && marker_spoil[4 * p + k].size() > 0 && marker_spoil[4 * p + k].pop_front())
        block[2] = !block[2];
      lane_q[4 * p + k].push_back(block);
      lane_tag[4 * p + k].push_back(tag[lane_map[p][k]]);
      lane_row[4 * p + k].push_back(port_rows[p]);
    end
    port_rows[p]++;
  endfunction

  // lane stream
  function automatic void lane_append(int l);
    logic [65:0] blk;
    logic [127:0] chunk;
    int length;
    int tag;
    tag = -1;
    if (lane_pre[l].size() > 0) begin
      chunk = lane_pre[l].pop_front();
      length = lane_pre_len[l].pop_front();
    end else begin
      if (lane_q[l].size() == 0)
        make_row(l / 4);
      blk = lane_q[l].pop_front();
      tag = lane_tag[l].pop_front();
      lane_end_bits[l].push_back(lane_bits[l] + 66);
      lane_end_row[l].push_back(lane_row[l].pop_front());
      if (bad_header_left[l] > 0) begin
        blk[1:0] = bad_header_left[l][0] ? 2'b00 : 2'b11;
        bad_header_left[l]--;
      end
      chunk = {62'd0, blk};
      length = 66;
    end
    lane_acc[l] = lane_acc[l] | (chunk << lane_bits[l]);
    if (tag >= 0 && traced(tag)) begin
      lane_trace_id[l] = tag;
      lane_trace_left[l] = lane_bits[l] + 66;
    end
    lane_bits[l] += length;
  endfunction

  function automatic void lane_bits_taken(int l, int n);
    foreach (lane_end_bits[l][k])
      lane_end_bits[l][k] -= n;
  endfunction

  function automatic logic [31:0] lane_word(int l);
    logic [31:0] w;
    if (!lane_live[l])
      return 32'(rand64());
    while (lane_bits[l] < 32)
      lane_append(l);
    w = lane_acc[l][31:0];
    lane_acc[l] = lane_acc[l] >> 32;
    lane_bits[l] -= 32;
    lane_bits_taken(l, 32);
    for (int k = 3; k > 0; k--)
      lane_rows_done[l][k] = lane_rows_done[l][k - 1];
    lane_rows_done[l][0] = lane_rows_done[l][1];
    while (lane_end_bits[l].size() > 0 && lane_end_bits[l][0] <= 0) begin
      void'(lane_end_bits[l].pop_front());
      lane_rows_done[l][0] = lane_end_row[l].pop_front();
    end
    if (lane_trace_id[l] >= 0) begin
      lane_trace_left[l] -= 32;
      if (lane_trace_left[l] <= 0) begin
        note_wire(lane_trace_id[l]);
        lane_trace_id[l] = -1;
      end
    end
    return w;
  endfunction

  // a lane whose clock ran again resumes with the current blocks of its port
  function automatic void lane_restart(int l);
    int p;
    int keep;
    p = l / 4;
    keep = -1;
    for (int k = 0; k < 4; k++)
      if (4 * p + k != l && lane_run[4 * p + k] && (keep < 0 || lane_q[4 * p + k].size() < keep))
        keep = lane_q[4 * p + k].size();
    if (keep < 0)
      keep = 0;
    while (lane_q[l].size() > keep) begin
      void'(lane_q[l].pop_front());
      void'(lane_tag[l].pop_front());
      void'(lane_row[l].pop_front());
    end
  endfunction

  // lane skew
  function automatic void lane_delay_bits(int l, int n);
    int chunk;
    if (lane_bits[l] > 0) begin
      lane_pre[l].push_front(lane_acc[l]);
      lane_pre_len[l].push_front(lane_bits[l]);
    end
    lane_acc[l] = '0;
    lane_bits[l] = 0;
    lane_bits_taken(l, -n);
    while (n > 0) begin
      chunk = n > 64 ? 64 : n;
      lane_pre[l].push_front({64'd0, rand64() & ((64'd1 << chunk) - 64'd1)});
      lane_pre_len[l].push_front(chunk);
      n -= chunk;
    end
  endfunction

  function automatic void lane_advance_bits(int l, int n);
    int step;
    while (n > 0) begin
      if (lane_bits[l] == 0)
        lane_append(l);
      step = n < lane_bits[l] ? n : lane_bits[l];
      lane_acc[l] = lane_acc[l] >> step;
      lane_bits[l] -= step;
      lane_bits_taken(l, step);
      while (lane_end_bits[l].size() > 0 && lane_end_bits[l][0] <= 0) begin
        void'(lane_end_bits[l].pop_front());
        void'(lane_end_row[l].pop_front());
      end
      n -= step;
    end
  endfunction

  // one quarter period of a port: lane j rises, lane j+2 falls, lane j+3 takes its next word.
  // a paused lane keeps its clock low and its data waits, so the decision is taken with the word.
  // a block is written at the second edge after the one that captures its last bit
  function automatic void port_tick(int p, int j);
    int l;
    l = 4 * p + j;
    if (!lane_run[l]) begin
      lane_stopped[l] = 1'b1;
    end else if (!lane_paused[l]) begin
      if (lane_stopped[l])
        lane_restart(l);
      lane_stopped[l] = 1'b0;
      rx_clk[l] = 1'b1;
      if (lane_rows_done[l][2] != lane_rows_done[l][3])
        lane_write_ns[l] = $realtime;
    end
    l = 4 * p + (j + 2) % 4;
    rx_clk[l] = 1'b0;
    l = 4 * p + (j + 3) % 4;
    lane_paused[l] = lane_hold[l] || lane_skipped[l] < lane_skip_until[l] || (lane_half[l] && !lane_paused[l]);
    if (lane_paused[l])
      lane_skipped[l]++;
    else if (lane_run[l])
      rx_data[l] = lane_word(l);
  endfunction

  function automatic void push_control(int p, logic [7:0] block_type);
    tx_pending[p].push_back(-1 - int'(block_type));
  endfunction

  function automatic int port_backlog(int p);
    return tx_items[p].size() + 3 * tx_pending[p].size();
  endfunction

  function automatic void link_setup();
    for (int p = 0; p < 4; p++) begin
      port_period[p] = LANE_PERIOD;
      scrambler[p] = 58'(rand64());
      am_spacing_tx[p] = 16;
      am_count[p] = 0;
      for (int k = 0; k < 4; k++)
        lane_map[p][k] = k;
    end
    for (int p = 0; p < 4; p++) begin
      port_phase[p] = rand_real() * LANE_PERIOD;
      port_rows[p] = 0;
    end
    for (int l = 0; l < 16; l++) begin
      lane_run[l] = 1'b1;
      lane_stopped[l] = 1'b0;
      lane_live[l] = 1'b0;
      lane_acc[l] = '0;
      lane_bits[l] = 0;
      lane_trace_left[l] = 0;
      lane_trace_id[l] = -1;
      bad_header_left[l] = 0;
      marker_spoil[l].delete();
      lane_row[l].delete();
      lane_end_bits[l].delete();
      lane_end_row[l].delete();
      lane_rows_done[l] = '{default: -1};
      lane_hold[l] = 1'b0;
      lane_half[l] = 1'b0;
      lane_paused[l] = 1'b0;
      lane_skipped[l] = 0;
      lane_skip_until[l] = 0;
      lane_write_ns[l] = 0.0;
    end
  endfunction
