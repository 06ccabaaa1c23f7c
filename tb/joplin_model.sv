package joplin_model;

  // image, blocks and planes
  localparam int IMG_W = 256;
  localparam int IMG_H = 128;
  localparam int FRAME_PIXELS = IMG_W * IMG_H;
  localparam int BLOCK = 16;
  localparam int BLOCKS_X = IMG_W / BLOCK;
  localparam int BLOCKS_Y = IMG_H / BLOCK;
  localparam int VECTORS = BLOCKS_X * BLOCKS_Y;
  localparam int SEARCH = 8;
  localparam int DISPLAY_PLANES = 32;
  localparam int WORDS_PER_ROW = IMG_W / 32;
  localparam int WORDS_PER_PLANE = IMG_H * WORDS_PER_ROW;
  localparam int VEC_DONE_CYCLES = 4096;
  localparam int MIN_FRAME_GAP = 4100;

  // coincidences counted by the bench's probe, which only builds outside sign-off
  bit probe_on = 1'b0;
  longint probe_count [8];
  longint probe_gap = -1;
  localparam int PROBE_AT_VEC_DONE = 0;
  localparam int PROBE_AT_ABORT = 1;
  localparam int PROBE_AFTER_ABORT = 2;
  localparam int PROBE_AT_BIST = 3;
  localparam int PROBE_AT_DISP_EN = 4;
  localparam int PROBE_BIST_WRITTEN = 5;

  // BIST run, counted from the write to BIST_CTRL
  // The estimator's own March C- ends first and the frame store's last. The
  // bench starts no frame within BIST_MARGIN of either end, because the
  // controllers' entry and exit and the pixel path add a few tens of cycles.
  localparam int EST_TEST_CYCLES = 5120;
  localparam int STORE_TEST_CYCLES = 20480;
  localparam int BIST_MARGIN = 256;

  // loop bounds set at run time, so that the simulator keeps the loops rolled
  int img_w;
  int img_h;
  int blk;
  int blocks_x;
  int blocks_y;
  int vectors;
  int search_range;
  int word_bits;
  int row_words;

  function automatic void sizes_init();
    img_w = IMG_W;
    img_h = IMG_H;
    blk = BLOCK;
    blocks_x = BLOCKS_X;
    blocks_y = BLOCKS_Y;
    vectors = VECTORS;
    search_range = SEARCH;
    word_bits = 32;
    row_words = WORDS_PER_ROW;
  endfunction

  // register map
  localparam int A_ID = 'h00;
  localparam int A_CTRL = 'h01;
  localparam int A_STATUS = 'h02;
  localparam int A_DROP_COUNT = 'h03;
  localparam int A_IRQ_STATUS = 'h04;
  localparam int A_IRQ_ENABLE = 'h05;
  localparam int A_UNIT_R = 'h06;
  localparam int A_UNIT_G = 'h07;
  localparam int A_UNIT_B = 'h08;
  localparam int A_TICK_LEN = 'h09;
  localparam int A_VID_TIMEOUT = 'h0A;
  localparam int A_REPEAT_WAIT = 'h0B;
  localparam int A_BIST_CTRL = 'h0C;
  localparam int A_BIST_FAIL = 'h0D;
  localparam int A_FRAME_COUNT = 'h0E;

  localparam bit [15:0] ID_VALUE = 16'h4A46;
  localparam bit [15:0] CTRL_RESET = 16'h000D;
  localparam bit [15:0] UNIT_R_RESET = 16'd7112;
  localparam bit [15:0] UNIT_G_RESET = 16'd3500;
  localparam bit [15:0] UNIT_B_RESET = 16'd7112;
  localparam bit [15:0] TICK_LEN_RESET = 16'd20670;
  localparam bit [15:0] VID_TIMEOUT_RESET = 16'd64;
  localparam bit [15:0] REPEAT_WAIT_RESET = 16'd1024;

  localparam int CTRL_DISP_EN = 0;
  localparam int CTRL_VID_RST = 1;
  localparam int CTRL_MC_EN = 2;
  localparam int CTRL_MED_EN = 3;

  localparam int IRQ_FRAME = 0;
  localparam int IRQ_DROP = 1;
  localparam int IRQ_BIST = 2;
  localparam int IRQ_DISPLAY = 3;

  function automatic int reset_value(int address);
    case (address)
      A_ID: return ID_VALUE;
      A_CTRL: return CTRL_RESET;
      A_UNIT_R: return UNIT_R_RESET;
      A_UNIT_G: return UNIT_G_RESET;
      A_UNIT_B: return UNIT_B_RESET;
      A_TICK_LEN: return TICK_LEN_RESET;
      A_VID_TIMEOUT: return VID_TIMEOUT_RESET;
      A_REPEAT_WAIT: return REPEAT_WAIT_RESET;
      default: return 0;
    endcase
  endfunction

  // luma
  function automatic int luma(bit [15:0] rgb);
    int r6;
    int g6;
    int b6;
    r6 = {rgb[15:11], rgb[15]};
    g6 = rgb[10:5];
    b6 = {rgb[4:0], rgb[4]};
    return (r6 + 2 * g6 + b6) >> 2;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // search order 0, -1, +1, ..., -8, +8
  function automatic int search_step(int n);
    if (n == 0) return 0;
    return (n % 2 == 1) ? -((n + 1) / 2) : (n / 2);
  endfunction

  function automatic int median5(int a, int b, int c, int d, int e);
    int v[5];
    int t;
    v[0] = a;
    v[1] = b;
    v[2] = c;
    v[3] = d;
    v[4] = e;
    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 5; j++)
        if (v[j] < v[i]) begin
          t = v[i];
          v[i] = v[j];
          v[j] = t;
        end
    return v[2];
  endfunction

  // one input frame as it arrived at the pins
  class video_frame;
    int index;
    bit [15:0] pixel [IMG_H][IMG_W];
    int count;
    bit full;
    bit ended_early;
    bit refused;
    bit uncertain;
    bit present;
    longint first_cycle;
    longint last_cycle;
    bit has_previous;
    int previous_index;
    int row_proj [IMG_H][BLOCKS_X];
    int col_proj [BLOCKS_Y][IMG_W];
    int raw_dx [VECTORS];
    int raw_dy [VECTORS];
    int dx [VECTORS];
    int dy [VECTORS];
    int shown_count;

    function new(int index);
      this.index = index;
      count = 0;
      full = 0;
      ended_early = 0;
      refused = 0;
      uncertain = 0;
      present = 1;
      first_cycle = -1;
      last_cycle = -1;
      has_previous = 0;
      previous_index = -1;
      shown_count = 0;
      for (int y = 0; y < img_h; y++)
        for (int x = 0; x < img_w; x++)
          pixel[y][x] = 0;
      for (int b = 0; b < vectors; b++) begin
        raw_dx[b] = 0;
        raw_dy[b] = 0;
        dx[b] = 0;
        dy[b] = 0;
      end
    endfunction

    function void projections();
      int sum;
      for (int y = 0; y < img_h; y++)
        for (int bx = 0; bx < blocks_x; bx++) begin
          sum = 0;
          for (int i = 0; i < blk; i++)
            sum += luma(pixel[y][BLOCK * bx + i]);
          row_proj[y][bx] = (sum + 2) >> 2;
        end
      for (int by = 0; by < blocks_y; by++)
        for (int x = 0; x < img_w; x++) begin
          sum = 0;
          for (int i = 0; i < blk; i++)
            sum += luma(pixel[BLOCK * by + i][x]);
          col_proj[by][x] = (sum + 2) >> 2;
        end
    endfunction

    // raw vectors against the previous frame's projections
    function void search(video_frame previous);
      int best;
      int best_sad;
      int d;
      int sad;
      for (int by = 0; by < blocks_y; by++)
        for (int bx = 0; bx < blocks_x; bx++) begin
          best = 0;
          best_sad = -1;
          for (int n = 0; n <= 2 * search_range; n++) begin
            d = search_step(n);
            sad = 0;
            for (int y = BLOCK * by; y < blk * by + blk; y++)
              sad += abs_int(row_proj[y][bx] - previous.row_proj[clamp(y - d, 0, IMG_H - 1)][bx]);
            if (best_sad < 0 || sad < best_sad) begin
              best_sad = sad;
              best = d;
            end
          end
          raw_dy[BLOCKS_X * by + bx] = best;
          best = 0;
          best_sad = -1;
          for (int n = 0; n <= 2 * search_range; n++) begin
            d = search_step(n);
            sad = 0;
            for (int x = BLOCK * bx; x < blk * bx + blk; x++)
              sad += abs_int(col_proj[by][x] - previous.col_proj[by][clamp(x - d, 0, IMG_W - 1)]);
            if (best_sad < 0 || sad < best_sad) begin
              best_sad = sad;
              best = d;
            end
          end
          raw_dx[BLOCKS_X * by + bx] = best;
        end
    endfunction

    function void filter(bit median_en);
      int own;
      int n;
      int s;
      int w;
      int e;
      for (int by = 0; by < blocks_y; by++)
        for (int bx = 0; bx < blocks_x; bx++) begin
          own = BLOCKS_X * by + bx;
          if (!median_en) begin
            dx[own] = raw_dx[own];
            dy[own] = raw_dy[own];
          end else begin
            n = (by > 0) ? own - BLOCKS_X : own;
            s = (by < BLOCKS_Y - 1) ? own + BLOCKS_X : own;
            w = (bx > 0) ? own - 1 : own;
            e = (bx < BLOCKS_X - 1) ? own + 1 : own;
            dx[own] = median5(raw_dx[own], raw_dx[n], raw_dx[s], raw_dx[w], raw_dx[e]);
            dy[own] = median5(raw_dy[own], raw_dy[n], raw_dy[s], raw_dy[w], raw_dy[e]);
          end
        end
    endfunction

    // projections, search against previous (null: invalid) and median
    function void finish(video_frame previous, bit median_en);
      projections();
      if (previous != null) begin
        has_previous = 1;
        previous_index = previous.index;
        search(previous);
      end else begin
        has_previous = 0;
        previous_index = -1;
        for (int b = 0; b < vectors; b++) begin
          raw_dx[b] = 0;
          raw_dy[b] = 0;
        end
      end
      filter(median_en);
    endfunction

    function bit any_motion();
      for (int b = 0; b < vectors; b++)
        if (dx[b] != 0 || dy[b] != 0) return 1;
      return 0;
    endfunction
  endclass

  // display order and timing
  function automatic int plane_of(int j);
    return 15 - (j % 16);
  endfunction

  function automatic int colour_of(int j);
    int p;
    p = plane_of(j);
    if (p >= 11) return 0;
    if (p >= 5) return 1;
    return 2;
  endfunction

  function automatic int duration(int j, int unit_r, int unit_g, int unit_b);
    case (colour_of(j))
      0: return (1 << (plane_of(j) - 11)) * unit_r;
      1: return (1 << (plane_of(j) - 5)) * unit_g;
      default: return (1 << plane_of(j)) * unit_b;
    endcase
  endfunction

  function automatic longint nominal_start(int j, int unit_r, int unit_g, int unit_b);
    longint t;
    t = 0;
    for (int i = 0; i < j; i++)
      t += duration(i, unit_r, unit_g, unit_b);
    return t;
  endfunction

  function automatic longint frame_length(int unit_r, int unit_g, int unit_b);
    return nominal_start(DISPLAY_PLANES, unit_r, unit_g, unit_b);
  endfunction

  function automatic int offset_of(int j, int unit_r, int unit_g, int unit_b, int tick_len);
    longint t;
    longint o;
    t = nominal_start(j, unit_r, unit_g, unit_b);
    o = t / ((tick_len == 0) ? 1 : tick_len);
    return (o > 63) ? 63 : int'(o);
  endfunction

  function automatic int scale(int d, int offset);
    return (d * offset + 32) >>> 6;
  endfunction

  // one plane of one frame as the panel must receive it
  class plane_view;
    video_frame frame;
    int plane;
    int offset;
    int sdx [VECTORS];
    int sdy [VECTORS];

    function new(video_frame frame, int j, bit mc_en, int offset);
      this.frame = frame;
      plane = plane_of(j);
      this.offset = offset;
      for (int b = 0; b < vectors; b++) begin
        sdx[b] = mc_en ? scale(frame.dx[b], offset) : 0;
        sdy[b] = mc_en ? scale(frame.dy[b], offset) : 0;
      end
    endfunction

    function bit [31:0] word(int y, int w);
      bit [31:0] data;
      int x;
      int b;
      int sx;
      int sy;
      data = 0;
      for (int i = 0; i < word_bits; i++) begin
        x = 32 * w + i;
        b = BLOCKS_X * (y / BLOCK) + x / BLOCK;
        sx = x - sdx[b];
        sy = y - sdy[b];
        if (sx >= 0 && sx < IMG_W && sy >= 0 && sy < IMG_H)
          data[i] = frame.pixel[sy][sx][plane];
      end
      return data;
    endfunction

    function int differing_spans();
      int n;
      int b0;
      n = 0;
      for (int y = 0; y < img_h; y++)
        for (int w = 0; w < row_words; w++) begin
          b0 = BLOCKS_X * (y / BLOCK) + 2 * w;
          if (sdy[b0] != sdy[b0 + 1]) n++;
        end
      return n;
    endfunction

    // two half-spans of one span reading different rows of one band
    function bit has_band_conflict();
      int b0;
      int y0;
      int y1;
      for (int y = 0; y < img_h; y++)
        for (int w = 0; w < row_words; w++) begin
          b0 = BLOCKS_X * (y / BLOCK) + 2 * w;
          y0 = y - sdy[b0];
          y1 = y - sdy[b0 + 1];
          if (y0 >= 0 && y0 < IMG_H && y1 >= 0 && y1 < IMG_H && y0 != y1 && (y0 / 64) == (y1 / 64))
            return 1;
        end
      return 0;
    endfunction
  endclass

  // frame and line framing at the video pins
  class video_framer;
    video_frame frames [$];
    video_frame current;
    video_frame previous;
    bit synced;
    bit median_en;
    int aborts;
    // DROP_COUNT from early ends alone, saturating at 0xFFFF; frames refused at their first pixel are not in it
    bit [15:0] drop_count;
    bit light;
    video_frame sketch;

    function new();
      current = null;
      previous = null;
      synced = 0;
      median_en = 1;
      aborts = 0;
      drop_count = 0;
      light = 0;
      sketch = null;
    endfunction

    // rst_n: no count, no frame in progress, projections invalid
    function void chip_reset();
      if (current != null) begin
        if (current.count > 0) current.ended_early = 1;
      end
      current = null;
      previous = null;
      synced = 0;
      median_en = 1;
      drop_count = 0;
    endfunction

    // Light framing keeps no frame: every frame reuses one sketch, and step() reports no frame to the
    // buffer model. It suits runs whose frames never complete.
    function void go_light();
      light = 1;
      if (sketch == null) sketch = new(-1);
    endfunction

    function void clear_drops();
      drop_count = 0;
    endfunction

    function int current_count();
      if (current == null) return -1;
      return current.count;
    endfunction

    function int pixels_of(int index);
      if (index >= frames.size()) return -1;
      return frames[index].count;
    endfunction

    function int shown_of(int index);
      if (index >= frames.size()) return 0;
      return frames[index].shown_count;
    endfunction

    function bit in_progress();
      if (current == null) return 0;
      return current.count > 0;
    endfunction

    // early end of the frame in progress; returns it (or null)
    function video_frame end_early();
      video_frame f;
      f = null;
      if (in_progress()) begin
        f = current;
        f.ended_early = 1;
        aborts++;
        if (drop_count != 16'hFFFF) drop_count++;
        previous = null;
        current = null;
      end
      return f;
    endfunction

    // video reset or BIST: frame in progress dropped, projections invalid
    function video_frame invalidate();
      video_frame f;
      f = end_early();
      current = null;
      previous = null;
      synced = 0;
      return f;
    endfunction

    // one vid_pclk edge; returns 1 for a first pixel, 2 for a last pixel, +4 when a frame ended early
    function int step(bit vs_rise, bit hs_rise, bit de, bit [15:0] rgb, longint cycle, output video_frame started,
                      output video_frame ended, output video_frame completed);
      int events;
      int index;
      events = 0;
      started = null;
      ended = null;
      completed = null;
      if (vs_rise) begin
        ended = end_early();
        if (ended != null) events |= 4;
        if (light) begin
          current = sketch;
          current.count = 0;
          current.full = 0;
          current.ended_early = 0;
        end else begin
          index = frames.size();
          current = new(index);
          frames.push_back(current);
        end
        synced = 1;
      end
      if (hs_rise && in_progress() && (current.count % IMG_W) != 0) begin
        ended = end_early();
        if (ended != null) events |= 4;
      end
      if (de && current != null) begin
        current.pixel[current.count / IMG_W][current.count % IMG_W] = rgb;
        if (current.count == 0) begin
          current.first_cycle = cycle;
          started = current;
          events |= 1;
        end
        current.count++;
        if (current.count == FRAME_PIXELS) begin
          current.full = 1;
          current.last_cycle = cycle;
          current.finish(previous, median_en);
          previous = current;
          completed = current;
          current = null;
          events |= 2;
        end
      end
      if (light) begin
        started = null;
        ended = null;
        completed = null;
      end
      return events;
    endfunction
  endclass

  typedef class handoff_state;
  typedef handoff_state state_list [$];

  // one possible state of the two frame buffers
  class handoff_state;
    int filled [$];
    int shown;
    int pick;
    int absent [$];
    int drops;
    int completed;

    function new();
      shown = -1;
      pick = -1;
      drops = 0;
      completed = 0;
    endfunction

    function handoff_state copy();
      handoff_state h;
      h = new();
      h.filled = filled;
      h.shown = shown;
      h.pick = pick;
      h.absent = absent;
      h.drops = drops;
      h.completed = completed;
      return h;
    endfunction

    function void count_drop();
      if (drops != 'hFFFF) drops++;
    endfunction

    function string key();
      string s;
      s = $sformatf("s%0d p%0d d%0d c%0d f", shown, pick, drops, completed);
      foreach (filled[i]) s = {s, $sformatf(",%0d", filled[i])};
      s = {s, " a"};
      foreach (absent[i]) s = {s, $sformatf(",%0d", absent[i])};
      return s;
    endfunction
  endclass

  // accept, drop and display decisions, tracked over every order of events that timing allows
  class handoff_model;
    state_list states;
    video_framer framer;
    video_frame pending [$];
    longint pending_cycle [$];
    longint window;

    function new(video_framer framer);
      handoff_state h;
      this.framer = framer;
      window = 160;
      h = new();
      states.push_back(h);
    endfunction

    function void clear();
      handoff_state h;
      states.delete();
      pending.delete();
      pending_cycle.delete();
      h = new();
      states.push_back(h);
    endfunction

    function void dedupe();
      handoff_state kept [$];
      string keys [$];
      bit seen;
      foreach (states[i]) begin
        seen = 0;
        foreach (keys[k])
          if (keys[k] == states[i].key()) seen = 1;
        if (!seen) begin
          keys.push_back(states[i].key());
          kept.push_back(states[i]);
        end
      end
      states = kept;
    endfunction

    // first pixel in every state
    // A frame is taken only when neither buffer is filling or complete, so that the shadow table holds the vectors of
    // one frame. A frame refused at its first pixel fills no buffer and counts one drop.
    function void apply_first(video_frame f);
      handoff_state next [$];
      handoff_state h;
      foreach (states[i]) begin
        if (f.uncertain) begin
          h = states[i].copy();
          h.absent.push_back(f.index);
          next.push_back(h);
        end
        h = states[i].copy();
        if (h.filled.size() == 0 && !f.refused) h.filled.push_back(f.index);
        else h.count_drop();
        next.push_back(h);
      end
      states = next;
      dedupe();
    endfunction

    function void first_pixel(video_frame f, longint cycle);
      pending.push_back(f);
      pending_cycle.push_back(cycle);
    endfunction

    function void commit(longint cycle);
      while (pending.size() > 0 && pending_cycle[0] + window <= cycle) begin
        apply_first(pending[0]);
        void'(pending.pop_front());
        void'(pending_cycle.pop_front());
      end
    endfunction

    function void commit_all();
      commit(64'h7fff_ffff_ffff_ffff);
    endfunction

    // an early end counts a drop for a frame that holds a buffer; a refused frame was counted at its first pixel
    function void frame_ended(video_frame f);
      commit_all();
      foreach (states[i])
        foreach (states[i].filled[k])
          if (states[i].filled[k] == f.index) begin
            states[i].filled.delete(k);
            states[i].count_drop();
            break;
          end
      dedupe();
    endfunction

    // a first pixel that the framing at the pins does not see, during the estimator's own macro test
    function void hidden_refusal();
      commit_all();
      foreach (states[i]) states[i].count_drop();
      dedupe();
    endfunction

    function void clear_drops();
      foreach (states[i]) states[i].drops = 0;
      dedupe();
    endfunction

    // full frames in a buffer that are complete for sure by now, and those that may be
    function void complete_by(handoff_state h, longint now, output int surely, output int maybe);
      video_frame f;
      surely = 0;
      maybe = 0;
      foreach (h.filled[k]) begin
        f = framer.frames[h.filled[k]];
        if (f.full) begin
          if (f.last_cycle + VEC_DONE_CYCLES + 3 * window < now) surely++;
          else maybe++;
        end
      end
    endfunction

    // DROP_COUNT and FRAME_COUNT as read; keeps the states that agree
    function bit counts_match(int drop_count, int frame_count, longint now);
      handoff_state next [$];
      int surely;
      int maybe;
      int low;
      commit(now);
      foreach (states[i]) begin
        complete_by(states[i], now, surely, maybe);
        low = states[i].completed + surely;
        if (states[i].drops == drop_count && ((frame_count - low) & 'hFFFF) <= maybe) next.push_back(states[i]);
      end
      if (next.size() == 0) return 0;
      states = next;
      dedupe();
      return 1;
    endfunction

    function string counts_text(longint now);
      string s;
      int surely;
      int maybe;
      s = "";
      foreach (states[i]) begin
        complete_by(states[i], now, surely, maybe);
        s = {s, $sformatf(" [drops %0d, frames %0d to %0d]", states[i].drops, states[i].completed + surely,
                          states[i].completed + surely + maybe)};
      end
      return s;
    endfunction

    // the picks allowed at a display start seen at first_word
    function state_list branch(state_list from, longint first_word);
      state_list next;
      handoff_state h;
      video_frame f;
      bit surely_complete;
      foreach (from[i]) begin
        surely_complete = 0;
        if (from[i].filled.size() > 0) begin
          f = framer.frames[from[i].filled[0]];
          if (f.full && f.last_cycle < first_word) begin
            h = from[i].copy();
            h.shown = f.index;
            void'(h.filled.pop_front());
            h.pick = f.index;
            h.completed++;
            next.push_back(h);
          end
          if (f.full && f.last_cycle + VEC_DONE_CYCLES + 3 * window < first_word) surely_complete = 1;
        end
        if (from[i].shown >= 0 && !surely_complete) begin
          h = from[i].copy();
          h.pick = from[i].shown;
          next.push_back(h);
        end
      end
      return next;
    endfunction

    // a display frame was seen to start; first pixels still pending are taken in both orders
    function void display_start(longint first_word, output int candidates [$]);
      state_list prior;
      state_list after;
      state_list late;
      bit seen;
      prior = states;
      states.delete();
      foreach (prior[i]) states.push_back(prior[i].copy());
      foreach (pending[k]) apply_first(pending[k]);
      after = branch(states, first_word);
      if (pending.size() > 0) begin
        states = branch(prior, first_word);
        foreach (pending[k]) apply_first(pending[k]);
        late = states;
        foreach (late[i]) after.push_back(late[i]);
      end
      pending.delete();
      pending_cycle.delete();
      states = after;
      dedupe();
      candidates.delete();
      foreach (states[i]) begin
        seen = 0;
        foreach (candidates[k])
          if (candidates[k] == states[i].pick) seen = 1;
        if (!seen) candidates.push_back(states[i].pick);
      end
    endfunction

    // keep the states whose pick is among the frames that matched
    function bit display_resolved(int matched [$]);
      handoff_state next [$];
      foreach (states[i])
        foreach (matched[k])
          if (states[i].pick == matched[k]) begin
            states[i].pick = -1;
            next.push_back(states[i]);
            break;
          end
      states = next;
      dedupe();
      return states.size() > 0;
    endfunction

    // an uncertain frame was found to exist or not
    function bit resolve(video_frame f, bit exists);
      handoff_state next [$];
      bit is_absent;
      commit_all();
      f.uncertain = 0;
      f.present = exists;
      foreach (states[i]) begin
        is_absent = 0;
        foreach (states[i].absent[k])
          if (states[i].absent[k] == f.index) is_absent = 1;
        if (is_absent != exists) next.push_back(states[i]);
      end
      states = next;
      dedupe();
      return states.size() > 0;
    endfunction

    // BIST start: both buffers empty
    // A full frame that has not had its vectors leaves without a count, so one that may have had them branches.
    function void empty_all(longint now);
      handoff_state next [$];
      handoff_state h;
      int surely;
      int maybe;
      commit_all();
      foreach (states[i]) begin
        complete_by(states[i], now, surely, maybe);
        for (int m = 0; m <= maybe; m++) begin
          h = states[i].copy();
          h.completed += surely + m;
          h.filled.delete();
          h.shown = -1;
          h.pick = -1;
          next.push_back(h);
        end
      end
      states = next;
      dedupe();
    endfunction
  endclass

endpackage
