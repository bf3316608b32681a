// Detector port and channel slot filling
//
// Transfers are registered at the port and counted into frames of 768
// symbols, which are written to a free channel slot or, with the backlog flag
// set and no slot free, taken and discarded. A frame whose flags disagree with
// its count is dropped and its slot freed. det_ready is a register, and its
// next value looks at the transfer on the pins only through a final select.
module nbldpc_detector_writer (
  input  logic           clk,
  input  logic           reset,

  input  logic           det_valid,
  output logic           det_ready,
  input  logic [119:0]   det_list,
  input  logic           det_first,
  input  logic           det_last,

  input  logic           bist_active,
  input  logic [1:0]     channel_free,
  input  logic           backlog,
  output logic           writer_idle,

  output logic           fill_claim,
  output logic           fill_drop,
  output logic           fill_slot,
  output logic           fill_done,
  output logic           full_slot,
  output logic [1:0][14:0] slot_frame,

  output logic           channel_write_valid,
  output logic [2:0]     channel_write_bank,
  output logic [7:0]     channel_write_address,
  output logic [127:0]   channel_write_word,

  output logic           frame_started,
  output logic           frame_overflow,
  output logic           frame_malformed
);

  logic         ready_q;
  logic         take;
  logic         take_q;
  logic         first_q;
  logic         last_q;
  logic [119:0] list_q;

  logic         in_frame;
  logic         has_slot;
  logic         slot;
  logic [2:0]   column;
  logic [6:0]   offset;
  logic [14:0]  frame_number;
  logic         malformed_pending;

  logic         frame_end;
  logic         new_slot_free;
  logic         new_slot;
  logic         start_frame;
  logic         write_symbol;
  logic         end_good;
  logic         end_bad;
  logic         drop_old;
  logic         claim;
  logic         drop;
  logic         next_in_frame;
  logic         next_has_slot;
  logic         next_slot;
  logic [2:0]   next_column;
  logic [6:0]   next_offset;
  logic         frame_end_next;
  logic [1:0]   free_next;
  logic         start_ok;
  logic         ready_hold;
  logic         ready_take;
  logic         ready_next;
  logic [1:0]   done_pipe;
  logic         done_slot_pipe;

  // Port registers
  assign take = det_valid && det_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= det_first;
    last_q <= det_last;
    list_q <= det_list;
  end

  // Frame state after the registered transfer
  assign frame_end = column == 3'd7 && offset == 7'd95;
  assign new_slot_free = |channel_free;
  assign new_slot = !channel_free[0];
  assign start_frame = take_q && first_q;

  always_comb begin
    write_symbol = 1'b0;
    end_good = 1'b0;
    end_bad = 1'b0;
    drop_old = 1'b0;
    claim = 1'b0;
    drop = 1'b0;
    next_in_frame = in_frame;
    next_has_slot = has_slot;
    next_slot = slot;
    next_column = column;
    next_offset = offset;

    if (start_frame) begin
      // An early det_first drops the partial frame, and its slot takes the new one
      drop_old = in_frame;
      next_column = 3'd0;
      next_offset = 7'd1;
      if (last_q) begin
        next_in_frame = 1'b0;
        next_has_slot = 1'b0;
        end_bad = 1'b1;
        drop = in_frame && has_slot;
      end else begin
        next_in_frame = 1'b1;
        if (!(in_frame && has_slot)) begin
          next_has_slot = new_slot_free;
          next_slot = new_slot;
          claim = new_slot_free;
        end
        write_symbol = next_has_slot;
      end
    end else if (take_q && in_frame) begin
      write_symbol = has_slot;
      if (offset == 7'd95) begin
        next_column = column + 3'd1;
        next_offset = 7'd0;
      end else begin
        next_offset = offset + 7'd1;
      end
      if (frame_end || last_q) begin
        next_in_frame = 1'b0;
        next_has_slot = 1'b0;
        end_good = frame_end && last_q;
        end_bad = !(frame_end && last_q);
        drop = has_slot && !(frame_end && last_q);
      end
    end
  end

  assign frame_end_next = next_column == 3'd7 && next_offset == 7'd95;
  assign fill_claim = claim;
  assign fill_drop = drop;
  assign fill_slot = claim ? new_slot : slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      has_slot <= 1'b0;
      slot <= 1'b0;
      column <= '0;
      offset <= '0;
      frame_number <= '0;
      malformed_pending <= 1'b0;
      frame_started <= 1'b0;
      frame_overflow <= 1'b0;
      frame_malformed <= 1'b0;
      done_pipe <= '0;
    end else begin
      in_frame <= next_in_frame;
      has_slot <= next_has_slot;
      slot <= next_slot;
      column <= next_column;
      offset <= next_offset;

      if (start_frame) begin
        frame_number <= frame_number + 15'd1;
      end

      // A det_first with det_last inside a frame drops two frames at once, and the second waits
      // in malformed_pending while another drop takes the pulse
      frame_started <= start_frame;
      frame_overflow <= start_frame && !(in_frame && has_slot) && !new_slot_free;
      frame_malformed <= drop_old || end_bad || malformed_pending;
      malformed_pending <= (drop_old && end_bad) || (malformed_pending && (drop_old || end_bad));
      done_pipe <= {done_pipe[0], end_good && has_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame && next_has_slot) begin
      slot_frame[next_slot] <= frame_number;
    end
    done_slot_pipe <= slot;
    full_slot <= done_slot_pipe;
  end

  // The slot is full once its last word has landed in the bank
  assign fill_done = done_pipe[1];

  // Channel bank write
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_write_valid <= 1'b0;
    end else begin
      channel_write_valid <= write_symbol;
    end
  end

  always_ff @(posedge clk) begin
    channel_write_bank <= start_frame ? {2'b00, next_slot} : {column[2:1], slot};
    channel_write_address <= start_frame ? 8'd0 : {column[0], offset};
    channel_write_word <= {8'd0, list_q};
  end

  // Ready for the next cycle, with the pin transfer as the last select
  always_comb begin
    free_next = channel_free;
    if (claim) begin
      free_next[new_slot] = 1'b0;
    end
    if (drop) begin
      free_next[slot] = 1'b1;
    end
    start_ok = |free_next || backlog;
    ready_hold = next_in_frame || start_ok;

    if (det_first) begin
      ready_take = !det_last || start_ok || (next_in_frame && next_has_slot);
    end else if (next_in_frame) begin
      if (frame_end_next || det_last) begin
        ready_take = start_ok || (next_has_slot && !(frame_end_next && det_last));
      end else begin
        ready_take = 1'b1;
      end
    end else begin
      ready_take = start_ok;
    end

    ready_next = take ? ready_take : ready_hold;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign det_ready = ready_q && !reset && !bist_active;
  assign writer_idle = !next_in_frame && !(take && det_first);

endmodule
