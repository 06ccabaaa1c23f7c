module sequencer
  import joplin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_first,
  input  logic        frame_abort,
  input  logic        frame_written,
  input  logic        vec_done,
  output logic        frame_accept,
  output logic        fill_buf,
  output logic        vec_swap,
  output logic        load_start,
  output logic [3:0]  load_plane,
  output logic        load_buf,
  output logic [5:0]  load_offset,
  output logic        load_abort,
  input  logic        load_done,
  output logic        show,
  output logic [2:0]  led,
  input  logic        cfg_disp_en,
  input  logic [15:0] cfg_unit_r,
  input  logic [15:0] cfg_unit_g,
  input  logic [15:0] cfg_unit_b,
  input  logic [15:0] cfg_tick_len,
  input  logic [15:0] cfg_repeat_wait,
  input  logic        bist_busy,
  output logic [1:0]  buf0_state,
  output logic [1:0]  buf1_state,
  output logic        ev_frame,
  output logic        ev_drop,
  output logic        ev_display
);

  buf_state_t state [2];
  logic [1:0] written;
  logic [1:0] vectors_in;
  logic       open_frame;
  logic       open_buf;
  logic       bist_last;

  logic [1:0] empty;
  logic [1:0] filling;
  logic [1:0] complete;
  logic [1:0] shown;

  for (genvar b = 0; b < 2; b++) begin : g_decode
    assign empty[b] = (state[b] == BUF_EMPTY);
    assign filling[b] = (state[b] == BUF_FILLING);
    assign complete[b] = (state[b] == BUF_COMPLETE);
    assign shown[b] = (state[b] == BUF_SHOWN);
  end

  assign buf0_state = state[0];
  assign buf1_state = state[1];

  // early end of the frame in progress
  // A BIST start ends it as well, counted here once, so a later frame_abort
  // for the same frame finds it closed.
  logic open_filling;
  logic abort_hit;
  logic bist_hit;

  assign open_filling = open_frame & filling[open_buf] & ~written[open_buf];
  assign abort_hit = frame_abort & open_filling;
  assign bist_hit = bist_busy & ~bist_last & open_filling;

  // accept decision at the first pixel
  // An early end in the same cycle frees its buffer first.
  logic [1:0] free;
  logic [1:0] completes;
  logic       accept;

  assign free[0] = empty[0] | (abort_hit & ~open_buf);
  assign free[1] = empty[1] | (abort_hit & open_buf);
  // The other buffer must be empty or shown, so at most one buffer fills at a
  // time and no later frame can write over its shadow vectors.
  assign frame_accept = ~bist_busy & ((free[0] & (free[1] | shown[1])) | (free[1] & shown[0]));
  assign fill_buf = ~free[0];
  assign accept = pix_first & frame_accept;

  // words and vectors of the filling frame
  // With one buffer filling, frame_written and vec_done always belong to it.
  for (genvar b = 0; b < 2; b++) begin : g_complete
    assign completes[b] = filling[b] & (written[b] | frame_written) & (vectors_in[b] | vec_done);
  end

  // display frame start
  logic running;
  logic start_new;
  logic start_repeat;
  logic pick;
  logic [23:0] wait_count;

  assign start_new = ~running & cfg_disp_en & ~bist_busy & (complete[0] | complete[1]);
  assign start_repeat = ~running & cfg_disp_en & ~bist_busy & ~(complete[0] | complete[1]) & (shown[0] | shown[1]) & (wait_count == '0);
  assign pick = complete[1];

  // buffer states
  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[b] <= BUF_EMPTY;
        written[b] <= 1'b0;
        vectors_in[b] <= 1'b0;
      end else if (bist_busy) begin
        state[b] <= BUF_EMPTY;
        written[b] <= 1'b0;
        vectors_in[b] <= 1'b0;
      end else if (accept & (fill_buf == 1'(b))) begin
        state[b] <= BUF_FILLING;
        written[b] <= 1'b0;
        vectors_in[b] <= 1'b0;
      end else if (abort_hit & (open_buf == 1'(b))) begin
        state[b] <= BUF_EMPTY;
      end else if (filling[b]) begin
        written[b] <= written[b] | frame_written;
        vectors_in[b] <= vectors_in[b] | vec_done;
        if (completes[b]) begin
          state[b] <= BUF_COMPLETE;
        end
      end else if (start_new) begin
        if (pick == 1'(b)) begin
          state[b] <= BUF_SHOWN;
        end else if (shown[b]) begin
          state[b] <= BUF_EMPTY;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_frame <= 1'b0;
      open_buf <= 1'b0;
      bist_last <= 1'b0;
    end else begin
      bist_last <= bist_busy;
      if (pix_first) begin
        open_frame <= accept;
        open_buf <= fill_buf;
      end else if (abort_hit | bist_busy) begin
        open_frame <= 1'b0;
      end
    end
  end

  // events
  // A dropped first pixel and an early end can meet in one cycle, so drops
  // are counted out one per cycle.
  logic       refused;
  logic       ended;
  logic [1:0] drop_sum;
  logic       drop_pending;

  assign refused = pix_first & ~frame_accept;
  assign ended = abort_hit | bist_hit;
  assign drop_sum = 2'(drop_pending) + 2'(refused) + 2'(ended);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame <= 1'b0;
      ev_drop <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      ev_frame <= ~bist_busy & (completes[0] | completes[1]);
      ev_drop <= (drop_sum != 2'd0);
      drop_pending <= (drop_sum > 2'd1);
    end
  end

  // plane order and duration
  logic [4:0]  plane_index;
  logic [3:0]  order;
  logic [2:0]  color;
  logic [2:0]  exponent;
  logic [15:0] unit;
  logic [20:0] duration;

  assign order = plane_index[3:0];

  always_comb begin
    if (order < 4'd5) begin
      color = 3'b001;
      exponent = 3'(4'd4 - order);
      unit = cfg_unit_r;
    end else if (order < 4'd11) begin
      color = 3'b010;
      exponent = 3'(4'd10 - order);
      unit = cfg_unit_g;
    end else begin
      color = 3'b100;
      exponent = 3'(4'd15 - order);
      unit = cfg_unit_b;
    end
  end

  assign duration = 21'(unit) << exponent;

  // plane sequence
  // The offset of the next plane is found by subtracting the tick length
  // from the running residue, at most 63 times in a display frame.
  logic        preparing;
  logic        loading;
  logic        loaded;
  logic        timing;
  logic        ending;
  logic [20:0] remain;
  logic [21:0] residue;
  logic [5:0]  quotient;
  logic [15:0] tick;
  logic        display_buf;
  logic        due;
  logic        show_go;
  logic        end_go;
  logic        subtract;

  assign due = ~timing | (remain <= 21'd1);
  assign show_go = running & (loaded | (loading & load_done)) & due;
  assign end_go = running & ending & (remain <= 21'd1);
  assign subtract = (quotient != 6'd63) & (residue >= 22'(tick));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      plane_index <= '0;
      preparing <= 1'b0;
      loading <= 1'b0;
      loaded <= 1'b0;
      timing <= 1'b0;
      ending <= 1'b0;
      remain <= '0;
      residue <= '0;
      quotient <= '0;
      tick <= 16'd1;
      display_buf <= 1'b0;
      wait_count <= '0;
      show <= 1'b0;
      led <= '0;
      load_start <= 1'b0;
      load_plane <= '0;
      load_offset <= '0;
      load_abort <= 1'b0;
      vec_swap <= 1'b0;
      ev_display <= 1'b0;
    end else begin
      load_abort <= bist_busy;
      show <= 1'b0;
      load_start <= 1'b0;
      vec_swap <= 1'b0;
      ev_display <= 1'b0;

      if (bist_busy) begin
        running <= 1'b0;
        preparing <= 1'b0;
        loading <= 1'b0;
        loaded <= 1'b0;
        timing <= 1'b0;
        ending <= 1'b0;
        wait_count <= '0;
        led <= '0;
      end else if (~running) begin
        if (wait_count != '0) begin
          wait_count <= wait_count - 24'd1;
        end
        if (start_new | start_repeat) begin
          running <= 1'b1;
          plane_index <= '0;
          preparing <= 1'b1;
          residue <= '0;
          quotient <= '0;
          tick <= (cfg_tick_len == 16'd0) ? 16'd1 : cfg_tick_len;
          vec_swap <= start_new;
          ev_display <= 1'b1;
          if (start_new) begin
            display_buf <= pick;
          end
        end
      end else begin
        if (remain != '0) begin
          remain <= remain - 21'd1;
        end

        if (preparing) begin
          if (subtract) begin
            residue <= residue - 22'(tick);
            quotient <= quotient + 6'd1;
          end else begin
            preparing <= 1'b0;
            loading <= 1'b1;
            load_start <= 1'b1;
            load_plane <= 4'd15 - order;
            load_offset <= quotient;
          end
        end

        if (show_go) begin
          show <= 1'b1;
          led <= color;
          remain <= duration;
          timing <= 1'b1;
          loading <= 1'b0;
          loaded <= 1'b0;
          if (plane_index == 5'd31) begin
            ending <= 1'b1;
          end else begin
            plane_index <= plane_index + 5'd1;
            preparing <= 1'b1;
            if (quotient != 6'd63) begin
              residue <= residue + 22'(duration);
            end
          end
        end else if (loading & load_done) begin
          loaded <= 1'b1;
        end

        if (end_go) begin
          running <= 1'b0;
          ending <= 1'b0;
          timing <= 1'b0;
          led <= '0;
          wait_count <= {cfg_repeat_wait, 8'h00};
        end
      end
    end
  end

  assign load_buf = display_buf;

endmodule
