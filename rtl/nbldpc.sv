// Non-binary LDPC decoder and verify grader, one head group
module nbldpc
  import nbldpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [119:0] det_list,
  input  logic         det_first,
  input  logic         det_last,

  output logic         bm_valid,
  input  logic         bm_ready,
  output logic [63:0]  bm_data,
  output logic         bm_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched into the netlist
  assign scan_out = '0;

  logic                      reset;
  logic [5:0]                weak_threshold;
  logic [5:0]                missing_offset;
  logic [3:0]                iteration_limit;
  logic                      bist_allowed;
  logic                      bist_active;
  logic                      bist_finished;
  logic                      bist_start;
  logic [3:0]                bist_group_done;
  logic [17:0]               bist_fail;
  logic                      frame_started;
  logic                      frame_overflow;
  logic                      frame_malformed;
  logic                      codeword_done;
  logic [3:0]                done_iterations;
  logic                      done_converged;
  logic                      done_failed;
  logic [15:0]               done_cycles;

  logic                      writer_idle;
  logic                      fill_claim;
  logic                      fill_drop;
  logic                      fill_slot;
  logic                      fill_done;
  logic                      full_slot;
  logic [1:0][14:0]          slot_frame;
  logic [1:0]                channel_free;
  logic                      backlog;
  logic                      channel_write_valid;
  logic [2:0]                channel_write_bank;
  logic [7:0]                channel_write_address;
  logic [127:0]              channel_write_word;

  logic                      read_valid;
  logic                      read_message;
  logic [2:0]                read_cnu;
  logic [2:0]                read_column;
  logic                      read_slot;
  logic                      read_parity;
  logic                      read_layer;
  logic                      read_first;
  logic [7:0]                read_channel_address;
  logic [7:0]                read_message_address;

  logic [NUM_CNU-1:0]        period_start;
  logic [NUM_CNU-1:0]        check_valid;
  logic [NUM_CNU-1:0][6:0]   check_index;
  logic [NUM_CNU-1:0]        check_layer;
  logic [NUM_CNU-1:0]        check_parity;
  logic [5:0]                cnu_missing_offset;
  logic [NUM_CNU-1:0]        check_done;
  logic [NUM_CNU-1:0]        check_done_layer;
  logic [NUM_CNU-1:0]        check_syndrome_zero;

  logic                      bus_valid;
  logic [2:0]                bus_cnu;
  logic [2:0]                bus_column;
  logic                      bus_parity;
  logic                      bus_layer;
  logic                      bus_first;
  logic [119:0]              bus_channel;
  logic [127:0]              bus_message;

  logic [NUM_CNU-1:0]        cnu_write_valid;
  logic [NUM_CNU-1:0][2:0]   cnu_write_column;
  logic [NUM_CNU-1:0][7:0]   cnu_write_address;
  logic [NUM_CNU-1:0][127:0] cnu_write_word;
  logic [NUM_CNU-1:0]        cnu_write_layer;
  logic [NUM_CNU-1:0][9:0]   cnu_write_symbol;
  logic [NUM_CNU-1:0][5:0]   cnu_write_decision;
  logic [NUM_CNU-1:0][5:0]   cnu_write_gap;
  logic [NUM_CNU-1:0]        cnu_write_changed;

  logic                      write_valid;
  logic                      write_layer;
  logic [9:0]                write_symbol;
  logic [5:0]                write_decision;
  logic [5:0]                write_gap;
  logic                      write_changed;

  logic                      codeword_start;
  logic                      codeword_slot;
  logic [14:0]               codeword_frame;
  logic                      codeword_finish;
  logic                      codeword_failed;
  logic                      codeword_converged;
  logic [3:0]                codeword_iterations;
  logic [15:0]               codeword_cycles;

  logic [1:0]                slot_we;
  logic [6:0]                slot_waddr;
  logic [63:0]               slot_wmask;
  logic [63:0]               slot_wdata;
  logic [1:0]                slot_re;
  logic [6:0]                slot_raddr;
  logic [1:0][63:0]          slot_rdata;
  logic                      handover;
  logic                      handover_slot;
  logic                      output_release;
  logic                      output_release_slot;

  logic [7:0]                channel_ce;
  logic [7:0]                channel_we;
  logic [7:0][7:0]           channel_address;
  logic [127:0]              channel_wdata;
  logic [7:0][127:0]         channel_rdata;
  logic [7:0]                message_ce;
  logic [7:0]                message_we;
  logic [7:0][7:0]           message_address;
  logic [127:0]              message_wdata;
  logic [7:0][127:0]         message_rdata;

  logic [3:0]                large_active;
  logic [3:0]                large_ce;
  logic [3:0]                large_we;
  logic [3:0][7:0]           large_addr;
  logic [3:0][127:0]         large_wdata;
  logic [3:0][3:0][127:0]    large_rdata;
  logic [3:0]                bist_unused_small_active;
  logic [3:0]                bist_unused_small_we;
  logic [3:0]                bist_unused_small_re;
  logic [3:0][6:0]           bist_unused_small_waddr;
  logic [3:0][6:0]           bist_unused_small_raddr;
  logic [3:0][63:0]          bist_unused_small_wdata;
  logic [3:0]                fail_m_low;
  logic [3:0]                fail_m_high;
  logic [3:0]                fail_c_low;
  logic [5:0]                fail_c_high;
  logic                      small_active;
  logic                      small_we;
  logic                      small_re;
  logic [6:0]                small_waddr;
  logic [6:0]                small_raddr;
  logic [63:0]               small_wdata;

  // Ring, registers and resets
  nbldpc_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .reset               (reset),
    .weak_threshold      (weak_threshold),
    .missing_offset      (missing_offset),
    .iteration_limit     (iteration_limit),
    .bist_allowed        (bist_allowed),
    .bist_active         (bist_active),
    .bist_finished       (bist_finished),
    .bist_start          (bist_start),
    .bist_group_done     (bist_group_done),
    .bist_fail           (bist_fail),
    .frame_started       (frame_started),
    .frame_overflow      (frame_overflow),
    .frame_malformed     (frame_malformed),
    .codeword_done       (codeword_done),
    .codeword_iterations (done_iterations),
    .codeword_converged  (done_converged),
    .codeword_failed     (done_failed),
    .codeword_cycles     (done_cycles)
  );

  // Detector side
  nbldpc_detector_writer u_detector_writer (
    .clk                   (clk),
    .reset                 (reset),
    .det_valid             (det_valid),
    .det_ready             (det_ready),
    .det_list              (det_list),
    .det_first             (det_first),
    .det_last              (det_last),
    .bist_active           (bist_active),
    .channel_free          (channel_free),
    .backlog               (backlog),
    .writer_idle           (writer_idle),
    .fill_claim            (fill_claim),
    .fill_drop             (fill_drop),
    .fill_slot             (fill_slot),
    .fill_done             (fill_done),
    .full_slot             (full_slot),
    .slot_frame            (slot_frame),
    .channel_write_valid   (channel_write_valid),
    .channel_write_bank    (channel_write_bank),
    .channel_write_address (channel_write_address),
    .channel_write_word    (channel_write_word),
    .frame_started         (frame_started),
    .frame_overflow        (frame_overflow),
    .frame_malformed       (frame_malformed)
  );

  // Codeword control and bank table
  nbldpc_sequencer u_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .iteration_limit      (iteration_limit),
    .missing_offset       (missing_offset),
    .bist_active          (bist_active),
    .bist_finished        (bist_finished),
    .bist_allowed         (bist_allowed),
    .writer_idle          (writer_idle),
    .fill_claim           (fill_claim),
    .fill_drop            (fill_drop),
    .fill_slot            (fill_slot),
    .fill_done            (fill_done),
    .full_slot            (full_slot),
    .slot_frame           (slot_frame),
    .channel_free         (channel_free),
    .backlog              (backlog),
    .output_release       (output_release),
    .output_release_slot  (output_release_slot),
    .read_valid           (read_valid),
    .read_message         (read_message),
    .read_cnu             (read_cnu),
    .read_column          (read_column),
    .read_slot            (read_slot),
    .read_parity          (read_parity),
    .read_layer           (read_layer),
    .read_first           (read_first),
    .read_channel_address (read_channel_address),
    .read_message_address (read_message_address),
    .period_start         (period_start),
    .check_valid          (check_valid),
    .check_index          (check_index),
    .check_layer          (check_layer),
    .check_parity         (check_parity),
    .cnu_missing_offset   (cnu_missing_offset),
    .check_done           (check_done),
    .check_done_layer     (check_done_layer),
    .check_syndrome_zero  (check_syndrome_zero),
    .write_valid          (write_valid),
    .write_layer          (write_layer),
    .write_changed        (write_changed),
    .codeword_start       (codeword_start),
    .codeword_slot        (codeword_slot),
    .codeword_frame       (codeword_frame),
    .codeword_finish      (codeword_finish),
    .codeword_failed      (codeword_failed),
    .codeword_converged   (codeword_converged),
    .codeword_iterations  (codeword_iterations),
    .codeword_cycles      (codeword_cycles),
    .codeword_done        (codeword_done)
  );

  // Check-node units
  for (genvar i = 0; i < NUM_CNU; i++) begin : gen_cnu
    nbldpc_cnu #(
      .INDEX(i)
    ) u_cnu (
      .clk                 (clk),
      .reset               (reset),
      .period_start        (period_start[i]),
      .check_valid         (check_valid[i]),
      .check_index         (check_index[i]),
      .check_layer         (check_layer[i]),
      .check_parity        (check_parity[i]),
      .missing_offset      (cnu_missing_offset),
      .bus_valid           (bus_valid),
      .bus_cnu             (bus_cnu),
      .bus_column          (bus_column),
      .bus_parity          (bus_parity),
      .bus_layer           (bus_layer),
      .bus_first           (bus_first),
      .bus_channel         (bus_channel),
      .bus_message         (bus_message),
      .write_valid         (cnu_write_valid[i]),
      .write_column        (cnu_write_column[i]),
      .write_address       (cnu_write_address[i]),
      .write_word          (cnu_write_word[i]),
      .write_layer         (cnu_write_layer[i]),
      .write_symbol        (cnu_write_symbol[i]),
      .write_decision      (cnu_write_decision[i]),
      .write_gap           (cnu_write_gap[i]),
      .write_changed       (cnu_write_changed[i]),
      .check_done          (check_done[i]),
      .check_done_layer    (check_done_layer[i]),
      .check_syndrome_zero (check_syndrome_zero[i])
    );
  end

  // Bank buses
  nbldpc_bank_buses u_bank_buses (
    .clk                   (clk),
    .reset                 (reset),
    .read_valid            (read_valid),
    .read_message          (read_message),
    .read_cnu              (read_cnu),
    .read_column           (read_column),
    .read_slot             (read_slot),
    .read_parity           (read_parity),
    .read_layer            (read_layer),
    .read_first            (read_first),
    .read_channel_address  (read_channel_address),
    .read_message_address  (read_message_address),
    .channel_write_valid   (channel_write_valid),
    .channel_write_bank    (channel_write_bank),
    .channel_write_address (channel_write_address),
    .channel_write_word    (channel_write_word),
    .channel_ce            (channel_ce),
    .channel_we            (channel_we),
    .channel_address       (channel_address),
    .channel_wdata         (channel_wdata),
    .channel_rdata         (channel_rdata),
    .message_ce            (message_ce),
    .message_we            (message_we),
    .message_address       (message_address),
    .message_wdata         (message_wdata),
    .message_rdata         (message_rdata),
    .bus_valid             (bus_valid),
    .bus_cnu               (bus_cnu),
    .bus_column            (bus_column),
    .bus_parity            (bus_parity),
    .bus_layer             (bus_layer),
    .bus_first             (bus_first),
    .bus_channel           (bus_channel),
    .bus_message           (bus_message),
    .cnu_write_valid       (cnu_write_valid),
    .cnu_write_column      (cnu_write_column),
    .cnu_write_address     (cnu_write_address),
    .cnu_write_word        (cnu_write_word),
    .cnu_write_layer       (cnu_write_layer),
    .cnu_write_symbol      (cnu_write_symbol),
    .cnu_write_decision    (cnu_write_decision),
    .cnu_write_gap         (cnu_write_gap),
    .cnu_write_changed     (cnu_write_changed),
    .write_valid           (write_valid),
    .write_layer           (write_layer),
    .write_symbol          (write_symbol),
    .write_decision        (write_decision),
    .write_gap             (write_gap),
    .write_changed         (write_changed)
  );

  // Decisions and grade
  nbldpc_decision_writer u_decision_writer (
    .clk                 (clk),
    .reset               (reset),
    .write_valid         (write_valid),
    .write_layer         (write_layer),
    .write_symbol        (write_symbol),
    .write_decision      (write_decision),
    .write_gap           (write_gap),
    .weak_threshold      (weak_threshold),
    .codeword_start      (codeword_start),
    .codeword_slot       (codeword_slot),
    .codeword_frame      (codeword_frame),
    .codeword_finish     (codeword_finish),
    .codeword_failed     (codeword_failed),
    .codeword_converged  (codeword_converged),
    .codeword_iterations (codeword_iterations),
    .codeword_cycles     (codeword_cycles),
    .slot_we             (slot_we),
    .slot_waddr          (slot_waddr),
    .slot_wmask          (slot_wmask),
    .slot_wdata          (slot_wdata),
    .handover            (handover),
    .handover_slot       (handover_slot),
    .done                (codeword_done),
    .done_iterations     (done_iterations),
    .done_converged      (done_converged),
    .done_failed         (done_failed),
    .done_cycles         (done_cycles)
  );

  // Buffer-manager side
  nbldpc_output_reader u_output_reader (
    .clk                (clk),
    .reset              (reset),
    .bist_active        (bist_active),
    .bist_finished      (bist_finished),
    .handover           (handover),
    .handover_slot      (handover_slot),
    .slot_re            (slot_re),
    .slot_raddr         (slot_raddr),
    .slot_rdata         (slot_rdata),
    .bm_valid           (bm_valid),
    .bm_ready           (bm_ready),
    .bm_data            (bm_data),
    .bm_last            (bm_last),
    .release_slot_valid (output_release),
    .release_slot       (output_release_slot)
  );

  // Memory BIST, one controller per region
  nbldpc_bist_group #(
    .NUM_LARGE(4),
    .NUM_SMALL(0)
  ) u_bist_0 (
    .clk          (clk),
    .reset        (reset),
    .start        (bist_start),
    .done         (bist_group_done[0]),
    .fail         (fail_m_low),
    .large_active (large_active[0]),
    .large_ce     (large_ce[0]),
    .large_we     (large_we[0]),
    .large_addr   (large_addr[0]),
    .large_wdata  (large_wdata[0]),
    .large_rdata  (large_rdata[0]),
    .small_active (bist_unused_small_active[0]),
    .small_we     (bist_unused_small_we[0]),
    .small_re     (bist_unused_small_re[0]),
    .small_waddr  (bist_unused_small_waddr[0]),
    .small_raddr  (bist_unused_small_raddr[0]),
    .small_wdata  (bist_unused_small_wdata[0]),
    .small_rdata  ('0)
  );

  nbldpc_bist_group #(
    .NUM_LARGE(4),
    .NUM_SMALL(0)
  ) u_bist_1 (
    .clk          (clk),
    .reset        (reset),
    .start        (bist_start),
    .done         (bist_group_done[1]),
    .fail         (fail_m_high),
    .large_active (large_active[1]),
    .large_ce     (large_ce[1]),
    .large_we     (large_we[1]),
    .large_addr   (large_addr[1]),
    .large_wdata  (large_wdata[1]),
    .large_rdata  (large_rdata[1]),
    .small_active (bist_unused_small_active[1]),
    .small_we     (bist_unused_small_we[1]),
    .small_re     (bist_unused_small_re[1]),
    .small_waddr  (bist_unused_small_waddr[1]),
    .small_raddr  (bist_unused_small_raddr[1]),
    .small_wdata  (bist_unused_small_wdata[1]),
    .small_rdata  ('0)
  );

  nbldpc_bist_group #(
    .NUM_LARGE(4),
    .NUM_SMALL(0)
  ) u_bist_2 (
    .clk          (clk),
    .reset        (reset),
    .start        (bist_start),
    .done         (bist_group_done[2]),
    .fail         (fail_c_low),
    .large_active (large_active[2]),
    .large_ce     (large_ce[2]),
    .large_we     (large_we[2]),
    .large_addr   (large_addr[2]),
    .large_wdata  (large_wdata[2]),
    .large_rdata  (large_rdata[2]),
    .small_active (bist_unused_small_active[2]),
    .small_we     (bist_unused_small_we[2]),
    .small_re     (bist_unused_small_re[2]),
    .small_waddr  (bist_unused_small_waddr[2]),
    .small_raddr  (bist_unused_small_raddr[2]),
    .small_wdata  (bist_unused_small_wdata[2]),
    .small_rdata  ('0)
  );

  nbldpc_bist_group #(
    .NUM_LARGE(4),
    .NUM_SMALL(2)
  ) u_bist_3 (
    .clk          (clk),
    .reset        (reset),
    .start        (bist_start),
    .done         (bist_group_done[3]),
    .fail         (fail_c_high),
    .large_active (large_active[3]),
    .large_ce     (large_ce[3]),
    .large_we     (large_we[3]),
    .large_addr   (large_addr[3]),
    .large_wdata  (large_wdata[3]),
    .large_rdata  (large_rdata[3]),
    .small_active (small_active),
    .small_we     (small_we),
    .small_re     (small_re),
    .small_waddr  (small_waddr),
    .small_raddr  (small_raddr),
    .small_wdata  (small_wdata),
    .small_rdata  (slot_rdata)
  );

  assign bist_fail = {fail_c_high[5:4], fail_m_high, fail_m_low, fail_c_high[3:0], fail_c_low};

  // Channel banks C0..C7: C0..C3 in group 2, C4..C7 in group 3
  for (genvar b = 0; b < 8; b++) begin : gen_channel_rdata
    assign large_rdata[2 + b / 4][b % 4] = channel_rdata[b];
  end

  nbldpc_sram_bank u_channel_bank_0 (
    .clk         (clk),
    .func_ce     (channel_ce[0]),
    .func_we     (channel_we[0]),
    .func_addr   (channel_address[0]),
    .func_wdata  (channel_wdata),
    .bist_active (large_active[2]),
    .bist_ce     (large_ce[2]),
    .bist_we     (large_we[2]),
    .bist_addr   (large_addr[2]),
    .bist_wdata  (large_wdata[2]),
    .rdata       (channel_rdata[0])
  );

  nbldpc_sram_bank u_channel_bank_1 (
    .clk         (clk),
    .func_ce     (channel_ce[1]),
    .func_we     (channel_we[1]),
    .func_addr   (channel_address[1]),
    .func_wdata  (channel_wdata),
    .bist_active (large_active[2]),
    .bist_ce     (large_ce[2]),
    .bist_we     (large_we[2]),
    .bist_addr   (large_addr[2]),
    .bist_wdata  (large_wdata[2]),
    .rdata       (channel_rdata[1])
  );

  nbldpc_sram_bank u_channel_bank_2 (
    .clk         (clk),
    .func_ce     (channel_ce[2]),
    .func_we     (channel_we[2]),
    .func_addr   (channel_address[2]),
    .func_wdata  (channel_wdata),
    .bist_active (large_active[2]),
    .bist_ce     (large_ce[2]),
    .bist_we     (large_we[2]),
    .bist_addr   (large_addr[2]),
    .bist_wdata  (large_wdata[2]),
    .rdata       (channel_rdata[2])
  );

  nbldpc_sram_bank u_channel_bank_3 (
    .clk         (clk),
    .func_ce     (channel_ce[3]),
    .func_we     (channel_we[3]),
    .func_addr   (channel_address[3]),
    .func_wdata  (channel_wdata),
    .bist_active (large_active[2]),
    .bist_ce     (large_ce[2]),
    .bist_we     (large_we[2]),
    .bist_addr   (large_addr[2]),
    .bist_wdata  (large_wdata[2]),
    .rdata       (channel_rdata[3])
  );

  nbldpc_sram_bank u_channel_bank_4 (
    .clk         (clk),
    .func_ce     (channel_ce[4]),
    .func_we     (channel_we[4]),
    .func_addr   (channel_address[4]),
    .func_wdata  (channel_wdata),
    .bist_active (large_active[3]),
    .bist_ce     (large_ce[3]),
    .bist_we     (large_we[3]),
    .bist_addr   (large_addr[3]),
    .bist_wdata  (large_wdata[3]),
    .rdata       (channel_rdata[4])
  );

  nbldpc_sram_bank u_channel_bank_5 (
    .clk         (clk),
    .func_ce     (channel_ce[5]),
    .func_we     (channel_we[5]),
    .func_addr   (channel_address[5]),
    .func_wdata  (channel_wdata),
    .bist_active (large_active[3]),
    .bist_ce     (large_ce[3]),
    .bist_we     (large_we[3]),
    .bist_addr   (large_addr[3]),
    .bist_wdata  (large_wdata[3]),
    .rdata       (channel_rdata[5])
  );

  nbldpc_sram_bank u_channel_bank_6 (
    .clk         (clk),
    .func_ce     (channel_ce[6]),
    .func_we     (channel_we[6]),
    .func_addr   (channel_address[6]),
    .func_wdata  (channel_wdata),
    .bist_active (large_active[3]),
    .bist_ce     (large_ce[3]),
    .bist_we     (large_we[3]),
    .bist_addr   (large_addr[3]),
    .bist_wdata  (large_wdata[3]),
    .rdata       (channel_rdata[6])
  );

  nbldpc_sram_bank u_channel_bank_7 (
    .clk         (clk),
    .func_ce     (channel_ce[7]),
    .func_we     (channel_we[7]),
    .func_addr   (channel_address[7]),
    .func_wdata  (channel_wdata),
    .bist_active (large_active[3]),
    .bist_ce     (large_ce[3]),
    .bist_we     (large_we[3]),
    .bist_addr   (large_addr[3]),
    .bist_wdata  (large_wdata[3]),
    .rdata       (channel_rdata[7])
  );

  // Message banks M0..M7: M0..M3 in group 0, M4..M7 in group 1
  for (genvar b = 0; b < 8; b++) begin : gen_message_rdata
    assign large_rdata[b / 4][b % 4] = message_rdata[b];
  end

  nbldpc_sram_bank u_message_bank_0 (
    .clk         (clk),
    .func_ce     (message_ce[0]),
    .func_we     (message_we[0]),
    .func_addr   (message_address[0]),
    .func_wdata  (message_wdata),
    .bist_active (large_active[0]),
    .bist_ce     (large_ce[0]),
    .bist_we     (large_we[0]),
    .bist_addr   (large_addr[0]),
    .bist_wdata  (large_wdata[0]),
    .rdata       (message_rdata[0])
  );

  nbldpc_sram_bank u_message_bank_1 (
    .clk         (clk),
    .func_ce     (message_ce[1]),
    .func_we     (message_we[1]),
    .func_addr   (message_address[1]),
    .func_wdata  (message_wdata),
    .bist_active (large_active[0]),
    .bist_ce     (large_ce[0]),
    .bist_we     (large_we[0]),
    .bist_addr   (large_addr[0]),
    .bist_wdata  (large_wdata[0]),
    .rdata       (message_rdata[1])
  );

  nbldpc_sram_bank u_message_bank_2 (
    .clk         (clk),
    .func_ce     (message_ce[2]),
    .func_we     (message_we[2]),
    .func_addr   (message_address[2]),
    .func_wdata  (message_wdata),
    .bist_active (large_active[0]),
    .bist_ce     (large_ce[0]),
    .bist_we     (large_we[0]),
    .bist_addr   (large_addr[0]),
    .bist_wdata  (large_wdata[0]),
    .rdata       (message_rdata[2])
  );

  nbldpc_sram_bank u_message_bank_3 (
    .clk         (clk),
    .func_ce     (message_ce[3]),
    .func_we     (message_we[3]),
    .func_addr   (message_address[3]),
    .func_wdata  (message_wdata),
    .bist_active (large_active[0]),
    .bist_ce     (large_ce[0]),
    .bist_we     (large_we[0]),
    .bist_addr   (large_addr[0]),
    .bist_wdata  (large_wdata[0]),
    .rdata       (message_rdata[3])
  );

  nbldpc_sram_bank u_message_bank_4 (
    .clk         (clk),
    .func_ce     (message_ce[4]),
    .func_we     (message_we[4]),
    .func_addr   (message_address[4]),
    .func_wdata  (message_wdata),
    .bist_active (large_active[1]),
    .bist_ce     (large_ce[1]),
    .bist_we     (large_we[1]),
    .bist_addr   (large_addr[1]),
    .bist_wdata  (large_wdata[1]),
    .rdata       (message_rdata[4])
  );

  nbldpc_sram_bank u_message_bank_5 (
    .clk         (clk),
    .func_ce     (message_ce[5]),
    .func_we     (message_we[5]),
    .func_addr   (message_address[5]),
    .func_wdata  (message_wdata),
    .bist_active (large_active[1]),
    .bist_ce     (large_ce[1]),
    .bist_we     (large_we[1]),
    .bist_addr   (large_addr[1]),
    .bist_wdata  (large_wdata[1]),
    .rdata       (message_rdata[5])
  );

  nbldpc_sram_bank u_message_bank_6 (
    .clk         (clk),
    .func_ce     (message_ce[6]),
    .func_we     (message_we[6]),
    .func_addr   (message_address[6]),
    .func_wdata  (message_wdata),
    .bist_active (large_active[1]),
    .bist_ce     (large_ce[1]),
    .bist_we     (large_we[1]),
    .bist_addr   (large_addr[1]),
    .bist_wdata  (large_wdata[1]),
    .rdata       (message_rdata[6])
  );

  nbldpc_sram_bank u_message_bank_7 (
    .clk         (clk),
    .func_ce     (message_ce[7]),
    .func_we     (message_we[7]),
    .func_addr   (message_address[7]),
    .func_wdata  (message_wdata),
    .bist_active (large_active[1]),
    .bist_ce     (large_ce[1]),
    .bist_we     (large_we[1]),
    .bist_addr   (large_addr[1]),
    .bist_wdata  (large_wdata[1]),
    .rdata       (message_rdata[7])
  );

  // Output slots O0 and O1, tested after C4..C7 by group 3
  nbldpc_output_slot u_output_slot_0 (
    .clk         (clk),
    .func_we     (slot_we[0]),
    .func_waddr  (slot_waddr),
    .func_wmask  (slot_wmask),
    .func_wdata  (slot_wdata),
    .func_re     (slot_re[0]),
    .func_raddr  (slot_raddr),
    .bist_active (small_active),
    .bist_we     (small_we),
    .bist_waddr  (small_waddr),
    .bist_wdata  (small_wdata),
    .bist_re     (small_re),
    .bist_raddr  (small_raddr),
    .rdata       (slot_rdata[0])
  );

  nbldpc_output_slot u_output_slot_1 (
    .clk         (clk),
    .func_we     (slot_we[1]),
    .func_waddr  (slot_waddr),
    .func_wmask  (slot_wmask),
    .func_wdata  (slot_wdata),
    .func_re     (slot_re[1]),
    .func_raddr  (slot_raddr),
    .bist_active (small_active),
    .bist_we     (small_we),
    .bist_waddr  (small_waddr),
    .bist_wdata  (small_wdata),
    .bist_re     (small_re),
    .bist_raddr  (small_raddr),
    .rdata       (slot_rdata[1])
  );

endmodule
