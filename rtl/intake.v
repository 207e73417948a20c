// Symbol intake and row lists
module intake (
  input              clk,
  input              listen_clk,
  input              clock_on,
  input              rst_n,
  input              scan_en,
  output             beats_pending,

  // symbol input pins
  input              in_valid,
  output reg         in_ready,
  input      [63:0]  in_data,
  input      [15:0]  in_id,
  input              in_first,
  input              in_last,

  // parameter set and arbitration
  input              tables_valid,
  input              set_waiting,
  input              bist_lock,
  input              block_in_flight,
  input      [9:0]   set_k,
  input      [9:0]   set_s,
  input      [3:0]   set_h,
  input      [9:0]   set_l,
  input      [9:0]   set_lp,
  input      [15:0]  set_j,
  output             set_take,
  output reg         set_taken,

  // block context
  output reg [9:0]   ctx_k,
  output reg [9:0]   ctx_s,
  output reg [3:0]   ctx_h,
  output reg [3:0]   ctx_hp,
  output reg [9:0]   ctx_l,
  output reg [9:0]   ctx_lp,
  output reg [15:0]  ctx_a,
  output reg [15:0]  ctx_b,

  // progress and counts
  output reg         ldpc_active,
  output reg         done,
  output reg [15:0]  received_count,
  output reg [15:0]  dropped_count,
  output     [13:0]  list_end,
  output reg [13:0]  ldpc_list_start,

  // tuple generator
  output             tg_start,
  output     [15:0]  tg_esi,
  input              tg_start_ready,
  input              tg_nb_valid,
  output             tg_nb_ready,
  input      [9:0]   tg_nb_column,
  input              tg_nb_first,
  input              tg_nb_last,
  input      [5:0]   tg_nb_degree,

  // payload memory
  output     [7:0]   pay_en,
  output     [7:0]   pay_we,
  output     [71:0]  pay_addr,
  output     [511:0] pay_wdata,
  output     [511:0] pay_bm,

  // list memory
  output     [3:0]   lst_en,
  output     [3:0]   lst_we,
  output     [35:0]  lst_addr,
  output     [255:0] lst_wdata,
  output     [255:0] lst_bm,

  // peel-order log, used as the column table
  output     [1:0]   log_en,
  output     [1:0]   log_we,
  output     [17:0]  log_addr,
  output     [127:0] log_wdata,
  output     [127:0] log_bm,
  input      [127:0] log_rdata,

  // row state memory
  output     [3:0]   deg_en,
  output     [3:0]   deg_we,
  output     [31:0]  deg_addr,
  output     [127:0] deg_wdata,
  output     [127:0] deg_bm
);

  localparam [10:0] ROW_LIMIT     = 11'd768;
  localparam [14:0] LIST_ENTRIES  = 15'd12288;
  localparam [14:0] WORST_ENTRIES = 15'd81;

  // register the pins
  reg        pin_valid;
  reg [63:0] pin_data;
  reg [15:0] pin_id;
  reg        pin_first;
  reg        pin_last;
  reg        pin_open;
  wire       pin_clk;

  // The pins' valid flag, the skid buffer's pointers and in_ready run on the free clock, so that the
  // unit's own clock can stop while no beat is waiting. A pop counts only in a cycle that clocks the unit.
  always @(posedge listen_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid && in_ready;
    end
  end

  // Clock the pin data only while in_ready is high. pin_open is a copy of in_ready, so that the
  // port's own register drives no gate.
  clock_gate u_pin_gate (
    .clk         (listen_clk),
    .enable      (pin_open),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data  <= 64'd0;
      pin_id    <= 16'd0;
      pin_first <= 1'b0;
      pin_last  <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        pin_data  <= in_data;
        pin_id    <= in_id;
        pin_first <= in_first;
        pin_last  <= in_last;
      end
    end
  end

  // skid buffer of four beats
  reg  [81:0] skid_entry [0:3];
  reg  [1:0]  skid_write;
  reg  [1:0]  skid_read;
  reg  [2:0]  skid_count;
  wire        head_valid = (skid_count != 3'd0);
  wire [81:0] head       = skid_entry[skid_read];
  wire [63:0] head_data  = head[63:0];
  wire [15:0] head_id    = head[79:64];
  wire        head_first = head[80];
  wire        head_last  = head[81];
  wire        head_pop;
  wire        head_taken = head_pop && clock_on;

  assign beats_pending = pin_valid || head_valid;

  // Clock the entries only in the cycle that writes one
  wire skid_clk;

  clock_gate u_skid_gate (
    .clk         (listen_clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_entry[0] <= 82'd0;
      skid_entry[1] <= 82'd0;
      skid_entry[2] <= 82'd0;
      skid_entry[3] <= 82'd0;
    end else begin
      if (pin_valid)
        skid_entry[skid_write] <= {pin_last, pin_first, pin_id, pin_data};
    end
  end

  always @(posedge listen_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read  <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (pin_valid)
        skid_write <= skid_write + 2'd1;
      if (head_taken)
        skid_read <= skid_read + 2'd1;
      skid_count <= skid_count + {2'd0, pin_valid} - {2'd0, head_taken};
    end
  end

  // block state
  reg         block_open;
  reg         last_seen;
  reg         context_ready;
  reg  [3:0]  context_delay;
  reg  [1:0]  beat_index;
  reg         symbol_write;
  reg  [9:0]  symbol_slot;

  wire start_allowed = tables_valid && set_waiting && !bist_lock && !block_in_flight;
  wire block_start   = head_valid && !block_open && head_first && start_allowed;
  wire discard_beat  = head_valid && !block_open && !head_first;

  // The waiting flag must clear at the edge that copies the set, so that a COMMIT in that cycle is kept
  assign set_take = block_start && clock_on;

  // raise in_ready only with room for the beats already on their way
  // Drop it right after a last beat, and ask for valid tables only before a new block, so
  // that a block in flight completes when TABLES_VALID is cleared.
  wire [2:0] skid_claim = skid_count + {2'd0, pin_valid} + {2'd0, in_ready};
  wire       last_taken = in_valid && in_ready && in_last;
  wire       ready_next = !bist_lock && !last_seen && !last_taken && !(pin_valid && pin_last) && (skid_claim <= 3'd3)
                          && (block_open || (tables_valid && !block_in_flight && set_waiting));

  always @(posedge listen_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready  <= 1'b0;
      pin_open  <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      in_ready <= ready_next;
      pin_open <= ready_next;
      if (pin_valid && pin_last)
        last_seen <= 1'b1;
      else if (head_taken && head_last)
        last_seen <= 1'b0;
    end
  end

  // derive H', A and B and the list budget
  reg         derive_valid;
  reg  [15:0] derive_factor;
  reg  [15:0] derive_offset;
  reg  [1:0]  derive_step;
  wire        derive_out_valid;
  wire [15:0] derive_out;
  reg         derive_first_out;
  reg  [15:0] set_j_held;

  tuple_multiply derive (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (derive_valid),
    .x         (set_j_held),
    .a         (derive_factor),
    .b         (derive_offset),
    .out_valid (derive_out_valid),
    .y         (derive_out)
  );

  wire [14:0] six_k   = {2'd0, ctx_k, 3'd0} - {4'd0, ctx_k, 1'b0};
  wire [14:0] three_s = {4'd0, ctx_s, 1'b0} + {5'd0, ctx_s};
  wire [14:0] base_entries = six_k + three_s + {5'd0, ctx_l};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_k            <= 10'd0;
      ctx_s            <= 10'd0;
      ctx_h            <= 4'd0;
      ctx_hp           <= 4'd0;
      ctx_l            <= 10'd0;
      ctx_lp           <= 10'd0;
      ctx_a            <= 16'd0;
      ctx_b            <= 16'd0;
      set_j_held       <= 16'd0;
      set_taken        <= 1'b0;
      derive_valid     <= 1'b0;
      derive_factor    <= 16'd0;
      derive_offset    <= 16'd0;
      derive_step      <= 2'd0;
      derive_first_out <= 1'b0;
      context_ready    <= 1'b0;
      context_delay    <= 4'd0;
    end else begin
      set_taken    <= block_start;
      derive_valid <= 1'b0;
      if (block_start) begin
        ctx_k         <= set_k;
        ctx_s         <= set_s;
        ctx_h         <= set_h;
        ctx_hp        <= (set_h + 4'd1) >> 1;
        ctx_l         <= set_l;
        ctx_lp        <= set_lp;
        set_j_held    <= set_j;
        derive_step   <= 2'd1;
        derive_first_out <= 1'b0;
        context_ready <= 1'b0;
        context_delay <= 4'd0;
      end else if (derive_step == 2'd1) begin
        // A = (53591 + 997 J) mod 65521
        derive_valid  <= 1'b1;
        derive_factor <= 16'd997;
        derive_offset <= 16'd53591;
        derive_step   <= 2'd2;
      end else if (derive_step == 2'd2) begin
        // B = 10267 (J + 1) mod 65521
        derive_valid  <= 1'b1;
        derive_factor <= 16'd10267;
        derive_offset <= 16'd10267;
        derive_step   <= 2'd3;
      end
      if (derive_out_valid) begin
        derive_first_out <= !derive_first_out;
        if (!derive_first_out)
          ctx_a <= derive_out;
        else
          ctx_b <= derive_out;
      end
      if (derive_step == 2'd3) begin
        context_delay <= context_delay + 4'd1;
        if (context_delay == 4'd6) begin
          context_ready <= 1'b1;
          derive_step   <= 2'd0;
        end
      end
    end
  end

  // admission bookkeeping
  reg  [9:0]  assigned_rows;
  reg  [14:0] entries_claimed;
  reg  [3:0]  pending_rows;
  reg         esi_valid;
  reg  [15:0] esi_held;
  reg         uncertain_pending;
  reg         row_discard;
  reg         row_open;
  reg  [9:0]  rows_written;

  wire [10:0] next_slot     = {1'b0, ctx_s} + {1'b0, assigned_rows};
  wire        payload_full  = next_slot >= ROW_LIMIT;
  reg  [14:0] list_room;
  wire        lists_certain = WORST_ENTRIES <= list_room;
  wire        symbol_start  = head_valid && block_open && context_ready && beat_index == 2'd0;
  wire        take_drop     = symbol_start && payload_full;
  wire        take_certain  = symbol_start && !payload_full && lists_certain && !esi_valid;
  wire        take_uncertain = symbol_start && !payload_full && !lists_certain && !esi_valid
                               && pending_rows == 4'd0 && !row_open;
  wire        take_symbol   = take_certain || take_uncertain;
  wire        take_word     = head_valid && block_open && context_ready && beat_index != 2'd0;

  assign head_pop = discard_beat || take_drop || take_symbol || take_word;

  wire        esi_taken = esi_valid && tg_start_ready;

  assign tg_start    = esi_valid;
  assign tg_esi      = esi_held;

  wire        count_ready;
  wire        counter_idle;

  // register each neighbour before use; the counter keeps room for the one in this register
  reg         nb_valid;
  reg         nb_fits;
  reg  [9:0]  nb_column;
  reg         nb_first;
  reg         nb_last;
  reg  [5:0]  nb_degree_in;

  assign tg_nb_ready = count_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_valid     <= 1'b0;
      nb_fits      <= 1'b0;
      nb_column    <= 10'd0;
      nb_first     <= 1'b0;
      nb_last      <= 1'b0;
      nb_degree_in <= 6'd0;
    end else begin
      nb_valid     <= tg_nb_valid && tg_nb_ready;
      nb_fits      <= ({8'd0, tg_nb_degree, 1'b0} + 15'd1) <= list_room;
      nb_column    <= tg_nb_column;
      nb_first     <= tg_nb_first;
      nb_last      <= tg_nb_last;
      nb_degree_in <= tg_nb_degree;
    end
  end

  // decide an uncertain symbol on its first neighbour
  wire [14:0] row_entries   = {8'd0, nb_degree_in, 1'b0} + 15'd1;
  wire        nb_take       = nb_valid;
  wire        nb_start      = nb_take && nb_first;
  // The room cannot change while an uncertain row waits, so the fit is taken a cycle early
  wire        uncertain_fit = nb_fits;
  wire        nb_reject     = nb_start && uncertain_pending && !uncertain_fit;
  wire        nb_keep       = nb_take && (nb_first ? !nb_reject : !row_discard);
  wire        uncertain_accept = nb_start && uncertain_pending && !nb_reject;
  wire [14:0] claim_add     = (take_certain ? WORST_ENTRIES : 15'd0) + ((nb_start && !nb_reject) ? row_entries : 15'd0);
  wire [14:0] claim_release = (nb_start && !uncertain_pending) ? WORST_ENTRIES : 15'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open        <= 1'b0;
      beat_index        <= 2'd0;
      symbol_write      <= 1'b0;
      symbol_slot       <= 10'd0;
      assigned_rows     <= 10'd0;
      entries_claimed   <= 15'd0;
      list_room         <= 15'd0;
      pending_rows      <= 4'd0;
      esi_valid         <= 1'b0;
      esi_held          <= 16'd0;
      uncertain_pending <= 1'b0;
      row_discard       <= 1'b0;
      row_open          <= 1'b0;
      received_count    <= 16'd0;
      dropped_count     <= 16'd0;
    end else if (block_start) begin
      block_open        <= 1'b1;
      beat_index        <= 2'd0;
      symbol_write      <= 1'b0;
      assigned_rows     <= 10'd0;
      entries_claimed   <= 15'd0;
      pending_rows      <= 4'd0;
      esi_valid         <= 1'b0;
      uncertain_pending <= 1'b0;
      row_discard       <= 1'b0;
      row_open          <= 1'b0;
      received_count    <= 16'd0;
      dropped_count     <= 16'd0;
    end else begin
      // follow the beats of a symbol
      if (take_drop || take_symbol || take_word) begin
        beat_index <= beat_index + 2'd1;
        if (head_last) begin
          block_open <= 1'b0;
          beat_index <= 2'd0;
        end
      end
      if (take_drop)
        symbol_write <= 1'b0;
      if (take_symbol) begin
        symbol_write <= 1'b1;
        symbol_slot  <= next_slot[9:0];
        esi_held     <= head_id;
      end

      // hand the ESI to the tuple generator
      if (take_symbol)
        esi_valid <= 1'b1;
      else if (esi_taken)
        esi_valid <= 1'b0;
      if (take_uncertain)
        uncertain_pending <= 1'b1;
      else if (nb_start)
        uncertain_pending <= 1'b0;
      pending_rows <= pending_rows + {3'd0, take_symbol} - {3'd0, nb_start};

      // claim list entries and rows, keeping the room left beside the count
      entries_claimed <= entries_claimed + claim_add - claim_release;
      if (derive_step == 2'd1)
        list_room <= LIST_ENTRIES - base_entries;
      else
        list_room <= list_room - claim_add + claim_release;
      assigned_rows   <= assigned_rows + {9'd0, take_certain} + {9'd0, uncertain_accept};

      // count admitted and dropped symbols
      received_count <= received_count + {15'd0, nb_start && !nb_reject};
      dropped_count  <= dropped_count + {15'd0, take_drop} + {15'd0, nb_reject};

      // track the row being written
      if (nb_start) begin
        row_open    <= !nb_last;
        row_discard <= nb_reject;
      end else if (nb_take && nb_last) begin
        row_open    <= 1'b0;
        row_discard <= 1'b0;
      end
    end
  end

  // store each admitted word in its slot, bank 4 (s & 1) + w
  reg        pay_valid;
  reg [2:0]  pay_bank;
  reg [8:0]  pay_address;
  reg [63:0] pay_data;

  wire [9:0] word_slot = take_symbol ? next_slot[9:0] : symbol_slot;
  wire       word_write = take_symbol || (take_word && symbol_write);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_valid   <= 1'b0;
      pay_bank    <= 3'd0;
      pay_address <= 9'd0;
      pay_data    <= 64'd0;
    end else if (word_write) begin
      pay_valid   <= 1'b1;
      pay_bank    <= {word_slot[0], beat_index};
      pay_address <= word_slot[9:1];
      pay_data    <= head_data;
    end else begin
      pay_valid   <= 1'b0;
      pay_bank    <= 3'd0;
      pay_address <= 9'd0;
      pay_data    <= 64'd0;
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : payload_bank
      assign pay_en[bank]              = pay_valid && pay_bank == bank;
      assign pay_we[bank]              = pay_valid && pay_bank == bank;
      assign pay_addr[9*bank +: 9]     = pay_address;
      assign pay_wdata[64*bank +: 64]  = pay_data;
      assign pay_bm[64*bank +: 64]     = {64{pay_valid}};
    end
  endgenerate

  // start the LDPC rows once every received row is written
  reg  ldpc_started;
  reg  flush_pending;
  reg  finishing;
  reg  in_block;
  wire received_complete = block_open == 1'b0 && ldpc_started == 1'b0 && context_ready
                           && !esi_valid && pending_rows == 4'd0 && !row_open && !nb_take
                           && in_block;

  wire [2:0]  ldpc_count;
  wire [39:0] ldpc_entries;
  wire        ldpc_row_begin;
  wire        ldpc_row_end;
  wire [9:0]  ldpc_row;
  wire [9:0]  ldpc_degree;
  wire [9:0]  ldpc_checksum;
  wire        ldpc_done;

  ldpc_rows ldpc (
    .clk          (clk),
    .rst_n        (rst_n),
    .prepare      (set_taken),
    .start        (received_complete),
    .ctx_k        (ctx_k),
    .ctx_s        (ctx_s),
    .entry_count  (ldpc_count),
    .entries      (ldpc_entries),
    .row_begin    (ldpc_row_begin),
    .row_end      (ldpc_row_end),
    .row          (ldpc_row),
    .row_degree   (ldpc_degree),
    .row_checksum (ldpc_checksum),
    .active       (),
    .done         (ldpc_done)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block        <= 1'b0;
      ldpc_started    <= 1'b0;
      ldpc_active     <= 1'b0;
      ldpc_list_start <= 14'd0;
      flush_pending   <= 1'b0;
      finishing       <= 1'b0;
      done            <= 1'b0;
    end else begin
      done          <= 1'b0;
      flush_pending <= 1'b0;
      if (block_start) begin
        in_block     <= 1'b1;
        ldpc_started <= 1'b0;
      end else if (received_complete) begin
        ldpc_started    <= 1'b1;
        ldpc_active     <= 1'b1;
        ldpc_list_start <= list_end;
      end
      if (ldpc_done) begin
        ldpc_active   <= 1'b0;
        flush_pending <= 1'b1;
      end
      if (flush_pending)
        finishing <= 1'b1;
      if (finishing && counter_idle) begin
        finishing <= 1'b0;
        done      <= 1'b1;
        in_block  <= 1'b0;
      end
    end
  end

  // pack the row lists
  reg  [2:0]  pack_count;
  reg  [39:0] pack_entries;

  always @(*) begin
    if (ldpc_started) begin
      pack_count   = ldpc_count;
      pack_entries = ldpc_entries;
    end else if (nb_keep && nb_first) begin
      pack_count   = 3'd2;
      pack_entries = {20'd0, nb_column, 4'd0, nb_degree_in};
    end else if (nb_keep) begin
      pack_count   = 3'd1;
      pack_entries = {30'd0, nb_column};
    end else begin
      pack_count   = 3'd0;
      pack_entries = 40'd0;
    end
  end

  wire        list_write;
  wire [10:0] list_word;
  wire [59:0] list_data;
  wire [59:0] list_mask;

  list_packer packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (block_start),
    .in_count    (pack_count),
    .in_entries  (pack_entries),
    .flush       (flush_pending),
    .entry_count (list_end),
    .write_valid (list_write),
    .write_word  (list_word),
    .write_data  (list_data),
    .write_mask  (list_mask)
  );

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : list_bank
      assign lst_en[bank]              = list_write && list_word[1:0] == bank;
      assign lst_we[bank]              = list_write && list_word[1:0] == bank;
      assign lst_addr[9*bank +: 9]     = list_word[10:2];
      assign lst_wdata[64*bank +: 64]  = {4'd0, list_data};
      assign lst_bm[64*bank +: 64]     = {4'd0, list_mask};
    end
  endgenerate

  // count each column's rows while the lists are written
  column_counter counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (set_taken),
    .ctx_k        (ctx_k),
    .ctx_s        (ctx_s),
    .ctx_l        (ctx_l),
    .count_valid  (nb_keep),
    .count_column (nb_column),
    .count_ready  (count_ready),
    .idle         (counter_idle),
    .log_en       (log_en),
    .log_we       (log_we),
    .log_addr     (log_addr),
    .log_wdata    (log_wdata),
    .log_bm       (log_bm),
    .log_rdata    (log_rdata)
  );

  // write each row's DEG word when its list is complete
  reg  [13:0] row_pointer;
  reg  [9:0]  row_checksum;
  reg  [5:0]  row_degree;
  reg         deg_valid;
  reg  [1:0]  deg_bank;
  reg  [7:0]  deg_address;
  reg  [31:0] deg_data;

  wire [9:0]  received_row = ctx_s + rows_written;
  wire        nb_row_done  = nb_keep && nb_last;
  wire [13:0] nb_pointer   = nb_first ? list_end : row_pointer;
  wire [9:0]  nb_checksum  = nb_first ? nb_column : row_checksum ^ nb_column;
  wire [5:0]  nb_degree    = nb_first ? nb_degree_in : row_degree;
  reg  [13:0] ldpc_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pointer  <= 14'd0;
      row_checksum <= 10'd0;
      row_degree   <= 6'd0;
      rows_written <= 10'd0;
      ldpc_pointer <= 14'd0;
      deg_valid    <= 1'b0;
      deg_bank     <= 2'd0;
      deg_address  <= 8'd0;
      deg_data     <= 32'd0;
    end else begin
      if (block_start)
        rows_written <= 10'd0;
      else if (nb_row_done)
        rows_written <= rows_written + 10'd1;
      if (nb_keep) begin
        row_pointer  <= nb_pointer;
        row_checksum <= nb_checksum;
        row_degree   <= nb_degree;
      end
      if (ldpc_row_begin)
        ldpc_pointer <= list_end;
      if (nb_row_done) begin
        deg_valid   <= 1'b1;
        deg_bank    <= received_row[1:0];
        deg_address <= received_row[9:2];
        deg_data    <= {nb_pointer, 1'b1, 1'b0, nb_degree, nb_checksum};
      end else if (ldpc_row_end) begin
        deg_valid   <= 1'b1;
        deg_bank    <= ldpc_row[1:0];
        deg_address <= ldpc_row[9:2];
        deg_data    <= {ldpc_pointer, 1'b1, ldpc_degree[6:0], ldpc_checksum};
      end else begin
        deg_valid   <= 1'b0;
        deg_bank    <= 2'd0;
        deg_address <= 8'd0;
        deg_data    <= 32'd0;
      end
    end
  end

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : row_bank
      assign deg_en[bank]              = deg_valid && deg_bank == bank;
      assign deg_we[bank]              = deg_valid && deg_bank == bank;
      assign deg_addr[8*bank +: 8]     = deg_address;
      assign deg_wdata[32*bank +: 32]  = deg_data;
      assign deg_bm[32*bank +: 32]     = {32{deg_valid}};
    end
  endgenerate

endmodule
