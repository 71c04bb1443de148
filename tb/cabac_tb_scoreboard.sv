// Memory image, slice bookkeeping and end-to-end checks of the testbench
`timescale 1ns/1ps

module cabac_tb_scoreboard (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,

  input  logic [31:0] araddr [4],
  input  logic [7:0]  arlen [4],
  input  logic [3:0]  arqos [4],
  input  logic        arvalid [4],
  input  logic        arready [4],
  input  logic [1:0]  rresp [4],
  input  logic        rlast [4],
  input  logic        rvalid [4],
  input  logic        rready [4],
  input  logic [31:0] awaddr [4],
  input  logic [7:0]  awlen [4],
  input  logic [3:0]  awqos [4],
  input  logic        awvalid [4],
  input  logic        awready [4],
  input  logic [1:0]  bresp [4],
  input  logic        bvalid [4],
  input  logic        bready [4],

  input  logic        rc_valid,
  input  logic [1:0]  rc_engine,
  input  logic [7:0]  rc_slice_index,

  // memory ports of the four slaves
  input  logic [31:0] read_address [4],
  output logic [63:0] read_data [4],
  output logic        read_error [4],
  output logic        write_error [4],
  input  logic        hold_request,
  output logic        hold_b [4],
  output logic        hold_r [4],
  output logic [31:0] hold_r_address [4],
  output logic        hold_w [4],
  input  logic        write_enable [4],
  input  logic [31:0] write_address [4],
  input  logic [63:0] write_data [4],
  input  logic [7:0]  write_strobe [4]
);

  localparam int MEMORY_BEATS = 1 << 21;
  localparam int DESC_WORDS = 1 + 16 * 256;
  localparam int MAX_JOBS = 4096;
  localparam int MAX_ERRORS = 16;

  // a slice is complete at the ports a few cycles before its record is written
  localparam int CLOSE_SLACK = 32;
  localparam int DISPATCH_SLACK = 48;
  localparam int INIT_CYCLES = 512;

  localparam int JOB_IN_FLIGHT = 0;
  localparam int JOB_ACCEPTED = 1;
  localparam int JOB_REFUSED = 2;
  localparam int JOB_MAYBE = 3;
  localparam int JOB_KILLED = 4;

  typedef struct {
    int          slot;
    int          state;
    bit          optional;
    bit          popped;
    bit          lost;
    int          epoch;
    int          engine;
    longint      push_cycle;
    longint      first_ar_cycle;
    longint      last_w_cycle;
    longint      data_end_cycle;
    longint      last_b_cycle;
    longint      close_cycle;
    longint      held_beat_cycle;
    longint      deadline;
    logic [31:0] read_next;
    int          bytes_issued;
    int          bursts_issued;
    int          beats_written;
    int          responses;
    int          read_beats_pending;
    bit          write_error_seen;
    bit          read_error_seen;
    int          rc_count;
    longint      rc_cycle;
    longint      region_end_cycle;
    int          mismatches;
    int          first_mismatch;
  } job_t;

  logic [63:0] memory [MEMORY_BEATS];
  logic [63:0] expected [MEMORY_BEATS];
  logic [31:0] desc_words [DESC_WORDS];
  logic [31:0] mn_words [512];
  int          slot_count = 0;

  job_t        jobs [MAX_JOBS];
  int          job_count = 0;
  int          cur_job [4] = '{-1, -1, -1, -1};
  longint      engine_idle_since [4] = '{0, 0, 0, 0};
  bit          ar_waiting [4] = '{0, 0, 0, 0};
  bit          aw_waiting [4] = '{0, 0, 0, 0};
  int          written_by [longint];
  longint      cycle = 0;
  int          epoch = 0;
  int          seq_offset [int];
  int          error_count = 0;
  int          deadlines_pending = 0;
  int          records_checked = 0;
  int          rc_events = 0;
  bit          in_core_reset = 1;

  // Port holds of the bench's own phases: R stops at the beat of one word of a slot, and W stops for a
  // slot, each for a number of cycles from the slice's first AR.
  int          hold_r_slot = -1;
  int          hold_r_word = 0;
  longint      hold_r_cycles = 0;
  int          hold_w_slot = -1;
  longint      hold_w_cycles = 0;

  logic [31:0] error_addresses [16];
  int          error_address_count = 0;

  bit trace = 0;
  initial trace = $test$plusargs("trace");

  string   first_error = "";
  realtime first_error_time = 0.0;

  function automatic void fail(input string text);
    error_count++;
    if (first_error == "") begin
      first_error = text;
      first_error_time = $realtime;
    end
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR: scoreboard cycle %0d: %s", cycle, text);
    end
    if (trace && error_count == 1) begin
      dump_jobs();
    end
  endfunction

  function automatic void dump_jobs();
    for (int j = 0; j < job_count; j++) begin
      $display("  job %0d slot %0d state %0d optional %0d popped %0d lost %0d epoch %0d engine %0d push %0d first_ar %0d close %0d",
               j, jobs[j].slot, jobs[j].state, jobs[j].optional, jobs[j].popped, jobs[j].lost, jobs[j].epoch,
               jobs[j].engine, jobs[j].push_cycle, jobs[j].first_ar_cycle, jobs[j].close_cycle);
    end
  endfunction

  // descriptor fields
  function automatic logic [31:0] field(input int slot, input int index);
    return desc_words[1 + 16 * slot + index];
  endfunction

  function automatic logic [31:0] se_base(input int slot);
    return field(slot, 0);
  endfunction

  function automatic logic [31:0] se_words(input int slot);
    return field(slot, 1);
  endfunction

  function automatic logic [7:0] slice_index(input int slot);
    return field(slot, 2) & 32'hFF;
  endfunction

  function automatic logic [31:0] region_base(input int slot);
    return field(slot, 4) + slice_index(slot) * field(slot, 5);
  endfunction

  function automatic int slice_size(input int slot);
    return int'(field(slot, 5));
  endfunction

  function automatic logic [31:0] expected_bytes(input int slot);
    return field(slot, 6);
  endfunction

  function automatic logic [3:0] expected_flags(input int slot);
    return field(slot, 7) & 32'hF;
  endfunction

  function automatic longint slice_bins(input int slot);
    return longint'(field(slot, 8));
  endfunction

  function automatic logic [31:0] read_error_word(input int slot);
    return field(slot, 9);
  endfunction

  function automatic logic [31:0] write_error_burst(input int slot);
    return field(slot, 10);
  endfunction

  function automatic int picture(input int slot);
    return int'(field(slot, 11));
  endfunction

  // Two words at which the bench may hold a slice's R, 0 for none: one right after a coded_block_flag that
  // needs no word, one right after a bin that uses the word before, and the difference of the symbols that
  // the slice has left from each.
  function automatic int flag_word(input int slot);
    return int'(field(slot, 12));
  endfunction

  function automatic int plain_word(input int slot);
    return int'(field(slot, 13));
  endfunction

  function automatic int symbols_between(input int slot);
    return int'($signed(field(slot, 14)));
  endfunction

  function automatic logic [31:0] held_beat_address(input int slot);
    return se_base(slot) + 32'(4 * hold_r_word);
  endfunction

  function automatic string name(input int job);
    return $sformatf("slice %0d (descriptor %0d, index %0d)", job, jobs[job].slot, slice_index(jobs[job].slot));
  endfunction

  // memory contents are zero outside the loaded areas, also from a random start
  function automatic int load(input string case_name);
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < MEMORY_BEATS; i++) begin
      memory[i] = 0;
      expected[i] = 0;
    end
    for (int i = 0; i < DESC_WORDS; i++) begin
      desc_words[i] = 0;
    end
    for (int i = 0; i < 512; i++) begin
      mn_words[i] = 0;
    end
    $readmemh({folder, "desc.hex"}, desc_words);
    $readmemh({folder, "mn.hex"}, mn_words);
    $readmemh({folder, "mem.hex"}, memory);
    $readmemh({folder, "expect.hex"}, expected);
    slot_count = int'(desc_words[0]);
    if (slot_count == 0 || slot_count > 256) begin
      fail($sformatf("case %s: %0d descriptors", case_name, slot_count));
      slot_count = 0;
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      if (read_error_word(slot) != 32'hFFFF_FFFF && error_address_count < 16) begin
        error_addresses[error_address_count] = (se_base(slot) + read_error_word(slot) * 4) & ~32'h7;
        error_address_count++;
      end
      if (region_base(slot) + slice_size(slot) > MEMORY_BEATS * 8 || se_base(slot) + se_words(slot) * 4 > MEMORY_BEATS * 8) begin
        fail($sformatf("descriptor %0d lies outside the bench memory", slot));
      end
      for (int other = 0; other < slot; other++) begin
        if (se_base(other) == se_base(slot) && se_words(slot) != 0) begin
          fail($sformatf("descriptors %0d and %0d share an SE base, so reads cannot be told apart", other, slot));
        end
      end
    end
    return slot_count;
  endfunction

  // A descriptor of the bench's own whose first SE beat gets an R error, so no word reaches the engine. Its
  // slice codes only end_of_slice_flag = 1 and the flush, which gives the bytes FE 80 at any QP, then padding.
  function automatic int add_empty_slot(input int template_slot);
    int slot;
    logic [7:0] bytes [64];
    slot = slot_count + 1;
    for (int k = 0; k < 16; k++) begin
      desc_words[1 + 16 * slot + k] = 0;
    end
    desc_words[1 + 16 * slot + 0] = 32'h00F0_0000;
    desc_words[1 + 16 * slot + 1] = 32;
    desc_words[1 + 16 * slot + 2] = field(template_slot, 2) & 32'h0000_3F00;
    desc_words[1 + 16 * slot + 3] = field(template_slot, 3);
    desc_words[1 + 16 * slot + 4] = 32'h00E0_0000;
    desc_words[1 + 16 * slot + 5] = 64;
    desc_words[1 + 16 * slot + 6] = 2;
    desc_words[1 + 16 * slot + 7] = 6;
    desc_words[1 + 16 * slot + 8] = 1;
    desc_words[1 + 16 * slot + 9] = 0;
    desc_words[1 + 16 * slot + 10] = 32'hFFFF_FFFF;
    error_addresses[error_address_count] = 32'h00F0_0000;
    error_address_count++;
    bytes[0] = 8'hFE;
    bytes[1] = 8'h80;
    for (int k = 2; k < 64; k++) begin
      bytes[k] = (k < 62 && (k - 2) % 3 == 2) ? 8'h03 : 8'h00;
    end
    for (int beat = 0; beat < 8; beat++) begin
      for (int k = 0; k < 8; k++) begin
        expected[(32'h00E0_0000 >> 3) + beat][8 * k +: 8] = bytes[8 * beat + k];
      end
    end
    return slot;
  endfunction

  function automatic longint job_data_end_cycle(input int job);
    return jobs[job].data_end_cycle;
  endfunction

  function automatic bit read_error_at(input logic [31:0] address);
    for (int i = 0; i < error_address_count; i++) begin
      if (error_addresses[i] == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  for (genvar m = 0; m < 4; m++) begin : g_read
    assign read_data[m] = memory[read_address[m][23:3]];
    assign read_error[m] = read_error_at(read_address[m]);
  end

  // slices as pushed over AHB
  function automatic int push_started(input int slot);
    int job;
    job = job_count;
    if (job_count == MAX_JOBS) begin
      fail("too many slices for the bench");
      return MAX_JOBS - 1;
    end
    job_count++;
    jobs[job] = '{slot: slot, state: JOB_IN_FLIGHT, optional: 0, popped: 0, lost: 0, epoch: epoch, engine: -1,
                  push_cycle: cycle, first_ar_cycle: -1, last_w_cycle: -1, data_end_cycle: -1, last_b_cycle: -1, close_cycle: -1,
                  held_beat_cycle: -1,
                  deadline: -1, read_next: 0, bytes_issued: 0, bursts_issued: 0, beats_written: 0, responses: 0,
                  read_beats_pending: 0, write_error_seen: 0, read_error_seen: 0, rc_count: 0,
                  rc_cycle: -1, region_end_cycle: -1, mismatches: 0, first_mismatch: -1};
    return job;
  endfunction

  // status 0 OKAY, 1 ERROR, 2 cut by the reset of the master
  function automatic void push_finished(input int job, input int status);
    if (jobs[job].state != JOB_IN_FLIGHT) begin
      return;
    end
    if (status == 0) begin
      jobs[job].state = JOB_ACCEPTED;
    end else if (status == 1) begin
      jobs[job].state = JOB_REFUSED;
      if (jobs[job].first_ar_cycle >= 0) begin
        fail($sformatf("%s was answered ERROR but was dispatched", name(job)));
      end
    end else begin
      jobs[job].state = JOB_MAYBE;
      jobs[job].optional = 1;
    end
  endfunction

  function automatic bit accepted(input int job);
    return jobs[job].state == JOB_ACCEPTED || (jobs[job].state == JOB_MAYBE && jobs[job].first_ar_cycle >= 0);
  endfunction

  // descriptors accepted before a push and not seen reading before it began, an upper bound on the queue fill
  function automatic int queued_at_most(input int job);
    int count;
    count = 0;
    for (int j = 0; j < job; j++) begin
      if (jobs[j].epoch == epoch && (jobs[j].state == JOB_ACCEPTED || jobs[j].state == JOB_MAYBE)
          && (jobs[j].first_ar_cycle < 0 || jobs[j].first_ar_cycle >= jobs[job].push_cycle)) begin
        count++;
      end
    end
    return count;
  endfunction

  // slices complete at the ports whose records software has not taken
  function automatic int records_waiting();
    int count;
    count = 0;
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].epoch == epoch && accepted(j) && jobs[j].close_cycle >= 0 && !jobs[j].popped && !jobs[j].lost) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit job_closed(input int job);
    return jobs[job].close_cycle >= 0;
  endfunction

  function automatic int job_engine(input int job);
    return jobs[job].engine;
  endfunction

  function automatic bit job_dispatched(input int job);
    return jobs[job].first_ar_cycle >= 0;
  endfunction

  function automatic bit job_written(input int job);
    return jobs[job].bytes_issued == slice_size(jobs[job].slot) && jobs[job].beats_written * 8 == slice_size(jobs[job].slot);
  endfunction

  function automatic longint job_close_cycle(input int job);
    return jobs[job].close_cycle;
  endfunction

  function automatic longint job_first_read_cycle(input int job);
    return jobs[job].first_ar_cycle;
  endfunction

  function automatic longint job_held_beat_cycle(input int job);
    return jobs[job].held_beat_cycle;
  endfunction

  function automatic bit job_read_all(input int job);
    return jobs[job].read_next == se_base(jobs[job].slot) + ((se_words(jobs[job].slot) + 1) / 2) * 8
           && jobs[job].read_beats_pending == 0;
  endfunction

  function automatic bit any_write_seen();
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].bursts_issued != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // records that must still come
  function automatic int records_owed();
    int count;
    count = 0;
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].state == JOB_ACCEPTED && !jobs[j].optional && !jobs[j].popped && !jobs[j].lost) begin
        count++;
      end
    end
    return count;
  endfunction

  // slices that may still give a record or are still running
  function automatic int slices_running();
    int count;
    count = 0;
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].epoch == epoch && accepted(j) && jobs[j].first_ar_cycle >= 0 && jobs[j].close_cycle < 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int sequence_rank(input int job);
    int rank;
    rank = 0;
    for (int j = 0; j < job; j++) begin
      if (jobs[j].epoch == jobs[job].epoch && accepted(j)) begin
        rank++;
      end
    end
    return rank;
  endfunction

  // completion record read over AHB
  function automatic void record(input logic [31:0] info, input logic [31:0] bytes);
    int engine;
    int seq_number;
    int index;
    int flags;
    records_checked++;
    if (trace) begin
      $display("%0d record %h bytes %0d", cycle, info, bytes);
    end
    engine = int'(info[2:1]);
    seq_number = int'(info[7:4]);
    index = int'(info[15:8]);
    flags = int'(info[19:16]);
    if (info[0] != 1) begin
      fail("record popped with valid 0");
      return;
    end
    for (int j = 0; j < job_count; j++) begin
      bit mandatory;
      bit fits;
      if (jobs[j].popped || jobs[j].lost || jobs[j].state == JOB_REFUSED || jobs[j].state == JOB_KILLED
          || jobs[j].state == JOB_IN_FLIGHT) begin
        continue;
      end
      if (jobs[j].state == JOB_MAYBE && jobs[j].first_ar_cycle < 0) begin
        continue;
      end
      mandatory = jobs[j].state == JOB_ACCEPTED && !jobs[j].optional;
      // A B error ends the slice wherever the coder has got to, so such a record may add stream_short and
      // report fewer coded bytes than the model's full slice.
      if (expected_flags(jobs[j].slot)[3]) begin
        fits = engine == jobs[j].engine && index == int'(slice_index(jobs[j].slot))
                  && (flags | 2) == (int'(expected_flags(jobs[j].slot)) | 2)
                  && bytes[23:0] <= expected_bytes(jobs[j].slot) && bytes[31:24] == 0;
      end else begin
        fits = engine == jobs[j].engine && index == int'(slice_index(jobs[j].slot))
                  && flags == int'(expected_flags(jobs[j].slot)) && bytes[23:0] == expected_bytes(jobs[j].slot)
                  && bytes[31:24] == 0;
      end
      if (!mandatory && seq_offset.exists(jobs[j].epoch)) begin
        fits &= ((sequence_rank(j) + seq_offset[jobs[j].epoch]) & 15) == seq_number;
      end
      if (fits) begin
        int rank;
        rank = sequence_rank(j);
        jobs[j].popped = 1;
        if (!seq_offset.exists(jobs[j].epoch)) begin
          seq_offset[jobs[j].epoch] = (seq_number - rank) & 15;
        end else if (((rank + seq_offset[jobs[j].epoch]) & 15) != seq_number) begin
          fail($sformatf("record of %s has seq %0d, expected %0d", name(j), seq_number,
                         (rank + seq_offset[jobs[j].epoch]) & 15));
        end
        if (jobs[j].close_cycle < 0) begin
          fail($sformatf("record of %s read before its writes and reads had finished at the ports", name(j)));
        end
        if (!job_written(j)) begin
          fail($sformatf("record of %s with %0d of %0d bytes written", name(j), jobs[j].beats_written * 8,
                         slice_size(jobs[j].slot)));
        end
        if (jobs[j].rc_count != int'(expected_flags(jobs[j].slot) & 1)) begin
          fail($sformatf("%s had %0d rate-control events, expected %0d", name(j), jobs[j].rc_count,
                         expected_flags(jobs[j].slot) & 1));
        end
        if (jobs[j].write_error_seen != expected_flags(jobs[j].slot)[3]) begin
          fail($sformatf("%s: B error at the port %0d, expected %0d", name(j), jobs[j].write_error_seen,
                         expected_flags(jobs[j].slot)[3]));
        end
        return;
      end
      if (mandatory) begin
        fail($sformatf("record engine %0d seq %0d index %0d flags %h bytes %0d, expected %s: engine %0d index %0d flags %h bytes %0d",
                       engine, seq_number, index, flags, bytes, name(j), jobs[j].engine, slice_index(jobs[j].slot),
                       expected_flags(jobs[j].slot), expected_bytes(jobs[j].slot)));
        jobs[j].popped = 1;
        return;
      end
      jobs[j].lost = 1;
    end
    fail($sformatf("record engine %0d seq %0d index %0d flags %h bytes %0d matches no open slice, so it is a duplicate or torn", engine, seq_number, index,
                   flags, bytes));
  endfunction

  // an interrupt means the oldest owed record is complete
  function automatic void interrupt_rose();
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].optional && accepted(j) && !jobs[j].popped && !jobs[j].lost) begin
        return;
      end
      if (jobs[j].state == JOB_ACCEPTED && !jobs[j].optional && !jobs[j].popped && !jobs[j].lost) begin
        if (jobs[j].close_cycle < 0) begin
          fail($sformatf("irq rose while the oldest owed record, %s, was not complete at the ports", name(j)));
        end
        return;
      end
    end
  endfunction

  // a slice is dispatched only while it is less than 8 ahead of the oldest unreported one
  function automatic void check_window(input int candidate);
    int older [$];
    for (int j = 0; j < candidate; j++) begin
      if (jobs[j].epoch != epoch) begin
        continue;
      end
      if (jobs[j].state == JOB_MAYBE) begin
        return;
      end
      if (jobs[j].state == JOB_ACCEPTED) begin
        older.push_back(j);
      end
    end
    if (older.size() >= 8) begin
      int gate;
      gate = older[older.size() - 8];
      if (jobs[gate].close_cycle < 0) begin
        fail($sformatf("%s dispatched while %s, 8 older, was still open", name(candidate), name(gate)));
      end
    end
  endfunction

  // after a quiet spell no record of a slice cut by a reset can still come
  function automatic void retire_optional();
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].optional && !jobs[j].popped && !jobs[j].lost) begin
        jobs[j].lost = 1;
      end
    end
  endfunction

  // pushes cut by a fab reset that no engine picked up were not queued
  function automatic void resolve_cut_pushes();
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].state == JOB_MAYBE && jobs[j].first_ar_cycle < 0) begin
        jobs[j].state = JOB_REFUSED;
      end
    end
  endfunction

  // the slice that the next address of master m belongs to
  function automatic void read_issued(input int m, input logic [31:0] address, input logic [7:0] length,
                                      input logic [3:0] qos);
    int j;
    int candidate;
    logic [31:0] end_address;
    j = cur_job[m];
    if (!(j >= 0 && jobs[j].close_cycle < 0 && address == jobs[j].read_next)) begin
      candidate = -1;
      for (int k = 0; k < job_count; k++) begin
        if (jobs[k].epoch == epoch && jobs[k].first_ar_cycle < 0 && se_base(jobs[k].slot) == address
            && (jobs[k].state == JOB_IN_FLIGHT || jobs[k].state == JOB_ACCEPTED || jobs[k].state == JOB_MAYBE)) begin
          candidate = k;
          break;
        end
      end
      if (candidate < 0) begin
        if (j >= 0 && jobs[j].close_cycle < 0) begin
          fail($sformatf("AR at %h on master %0d, expected %h for %s", address, m, jobs[j].read_next, name(j)));
        end else begin
          fail($sformatf("AR at %h on master %0d belongs to no pushed slice", address, m));
        end
        return;
      end
      if (j >= 0 && jobs[j].close_cycle < 0) begin
        fail($sformatf("engine %0d got %s before %s had completed", m, name(candidate), name(j)));
      end
      for (int lower = 0; lower < m; lower++) begin
        if (cur_job[lower] < 0 || jobs[cur_job[lower]].close_cycle >= 0) begin
          if (cycle - engine_idle_since[lower] > DISPATCH_SLACK) begin
            fail($sformatf("%s went to engine %0d while engine %0d was idle since cycle %0d", name(candidate), m,
                           lower, engine_idle_since[lower]));
          end
        end
      end
      for (int k = 0; k < candidate; k++) begin
        if (jobs[k].epoch == epoch && jobs[k].first_ar_cycle < 0 && jobs[k].deadline < 0
            && (jobs[k].state == JOB_ACCEPTED || jobs[k].state == JOB_IN_FLIGHT)) begin
          jobs[k].deadline = cycle + DISPATCH_SLACK;
          deadlines_pending++;
        end
      end
      if (jobs[candidate].deadline >= 0) begin
        jobs[candidate].deadline = -1;
        deadlines_pending--;
      end
      check_window(candidate);
      jobs[candidate].first_ar_cycle = cycle;
      jobs[candidate].engine = m;
      cur_job[m] = candidate;
      j = candidate;
    end
    end_address = se_base(jobs[j].slot) + ((se_words(jobs[j].slot) + 1) / 2) * 8;
    if (address + (length + 1) * 8 > end_address) begin
      fail($sformatf("AR at %h of %0d beats reads past the end %h of %s", address, length + 1, end_address, name(j)));
    end
    jobs[j].read_next = address + (length + 1) * 8;
    check_qos(m, qos, "AR", address);
  endfunction

  function automatic void write_issued(input int m, input logic [31:0] address, input logic [7:0] length,
                                       input logic [3:0] qos);
    int j;
    logic [31:0] base;
    j = cur_job[m];
    if (j < 0) begin
      fail($sformatf("AW at %h on master %0d with no slice", address, m));
      return;
    end
    base = region_base(jobs[j].slot);
    if (address < base || address + (length + 1) * 8 > base + slice_size(jobs[j].slot)) begin
      fail($sformatf("AW at %h of %0d beats outside the region %h..%h of %s", address, length + 1, base,
                     base + slice_size(jobs[j].slot), name(j)));
    end
    check_qos(m, qos, "AW", address);
  endfunction

  // AxQOS against the oldest open slice, skipped while a completion is in flight
  function automatic void check_qos(input int m, input logic [3:0] qos, input string channel,
                                    input logic [31:0] address);
    int oldest;
    logic [3:0] wanted;
    oldest = -1;
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].epoch != epoch || jobs[j].state == JOB_REFUSED || jobs[j].state == JOB_KILLED) begin
        continue;
      end
      if (jobs[j].first_ar_cycle < 0) begin
        if (jobs[j].state == JOB_ACCEPTED && j < cur_job[m]) begin
          oldest = j;
          break;
        end
        if (j < cur_job[m]) begin
          return;
        end
        continue;
      end
      if (jobs[j].close_cycle >= 0 && cycle >= jobs[j].close_cycle + CLOSE_SLACK) begin
        continue;
      end
      if (jobs[j].close_cycle >= 0) begin
        return;
      end
      oldest = j;
      break;
    end
    if (oldest < 0) begin
      return;
    end
    wanted = (jobs[oldest].engine == m) ? 4'hF : 4'h0;
    if (qos != wanted) begin
      fail($sformatf("%sQOS %h on master %0d at %h, expected %h: oldest open is %s on engine %0d", channel, qos, m,
                     address, wanted, name(oldest), jobs[oldest].engine));
    end
  endfunction

  function automatic void write_beat(input int m, input logic [31:0] address, input logic [63:0] data,
                                     input logic [7:0] strobe);
    int j;
    longint key;
    j = cur_job[m];
    if (address[31:24] != 0) begin
      fail($sformatf("write at %h outside the bench memory", address));
      return;
    end
    for (int b = 0; b < 8; b++) begin
      if (strobe[b]) begin
        memory[address[23:3]][8 * b +: 8] = data[8 * b +: 8];
      end
    end
    if (j < 0) begin
      return;
    end
    jobs[j].beats_written++;
    jobs[j].last_w_cycle = cycle;
    if (address - region_base(jobs[j].slot) + 8 == slice_size(jobs[j].slot)) begin
      jobs[j].region_end_cycle = cycle;
    end
    if (address - region_base(jobs[j].slot) + 8 > expected_bytes(jobs[j].slot) - 1
        && address - region_base(jobs[j].slot) <= expected_bytes(jobs[j].slot) - 1) begin
      jobs[j].data_end_cycle = cycle;
    end
    key = longint'(j) * 64'h1_0000_0000 + longint'(address);
    if (written_by.exists(key)) begin
      fail($sformatf("%s: beat at %h written twice", name(j), address));
    end
    written_by[key] = j;
    // the bytes of a slice cut by a B error are not defined; only where they land is checked
    if (memory[address[23:3]] != expected[address[23:3]] && !expected_flags(jobs[j].slot)[3]) begin
      jobs[j].mismatches++;
      if (jobs[j].first_mismatch < 0) begin
        jobs[j].first_mismatch = int'(address - region_base(jobs[j].slot));
      end
      if (jobs[j].mismatches <= 2) begin
        fail($sformatf("%s: bytes at %h (offset %0d) are %h, expected %h", name(j), address,
                       address - region_base(jobs[j].slot), memory[address[23:3]], expected[address[23:3]]));
      end
    end
  endfunction

  function automatic void core_reset_began();
    epoch++;
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].popped || jobs[j].lost || jobs[j].state == JOB_REFUSED || jobs[j].state == JOB_KILLED) begin
        continue;
      end
      if (jobs[j].close_cycle >= 0 && jobs[j].state != JOB_IN_FLIGHT) begin
        jobs[j].optional = 1;
      end else begin
        jobs[j].state = JOB_KILLED;
        if (jobs[j].deadline >= 0) begin
          jobs[j].deadline = -1;
          deadlines_pending--;
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      cur_job[m] = -1;
      ar_waiting[m] = 0;
      aw_waiting[m] = 0;
    end
  endfunction

  function automatic void fab_reset_began();
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].state == JOB_IN_FLIGHT) begin
        jobs[j].state = JOB_MAYBE;
      end
      if (!jobs[j].popped) begin
        jobs[j].optional = 1;
      end
    end
  endfunction

  always @(negedge rst_core_n) begin
    in_core_reset = 1;
    core_reset_began();
  end

  always @(negedge rst_fab_n) begin
    fab_reset_began();
  end

  // port monitor
  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      in_core_reset = 1;
    end else begin
      if (in_core_reset) begin
        in_core_reset = 0;
        for (int m = 0; m < 4; m++) begin
          engine_idle_since[m] = cycle;
        end
      end
      for (int m = 0; m < 4; m++) begin
        int j;
        if (arvalid[m] && !ar_waiting[m]) begin
          read_issued(m, araddr[m], arlen[m], arqos[m]);
        end
        j = cur_job[m];
        if (arvalid[m] && arready[m] && j >= 0) begin
          jobs[j].read_beats_pending += arlen[m] + 1;
        end
        if (rvalid[m] && rready[m] && j >= 0) begin
          jobs[j].read_beats_pending--;
          if (jobs[j].slot == hold_r_slot && jobs[j].held_beat_cycle < 0
              && read_address[m] == held_beat_address(jobs[j].slot)) begin
            jobs[j].held_beat_cycle = cycle;
          end
          if (rresp[m] != 0) begin
            jobs[j].read_error_seen = 1;
          end
        end
        if (awvalid[m] && !aw_waiting[m]) begin
          write_issued(m, awaddr[m], awlen[m], awqos[m]);
        end
        if (awvalid[m] && awready[m] && j >= 0) begin
          jobs[j].bytes_issued += (awlen[m] + 1) * 8;
          jobs[j].bursts_issued++;
          if (jobs[j].bytes_issued > slice_size(jobs[j].slot)) begin
            fail($sformatf("%s: %0d bytes of write bursts for a region of %0d", name(j), jobs[j].bytes_issued,
                           slice_size(jobs[j].slot)));
          end
        end
        if (write_enable[m]) begin
          write_beat(m, write_address[m], write_data[m], write_strobe[m]);
        end
        if (bvalid[m] && bready[m] && j >= 0) begin
          jobs[j].responses++;
          jobs[j].last_b_cycle = cycle;
          if (bresp[m] != 0) begin
            jobs[j].write_error_seen = 1;
          end
          if (jobs[j].responses > jobs[j].bursts_issued) begin
            fail($sformatf("%s: more B responses than bursts", name(j)));
          end
        end
        ar_waiting[m] = arvalid[m] && !arready[m];
        aw_waiting[m] = awvalid[m] && !awready[m];

        // complete at the ports: every byte written and answered, no read left
        if (j >= 0 && jobs[j].close_cycle < 0 && job_written(j) && jobs[j].responses == jobs[j].bursts_issued
            && jobs[j].read_beats_pending == 0 && !ar_waiting[m]) begin
          jobs[j].close_cycle = cycle;
          engine_idle_since[m] = cycle;
        end
      end

      if (rc_valid) begin
        int j;
        rc_events++;
        j = cur_job[rc_engine];
        if (j < 0 || slice_index(jobs[j].slot) != rc_slice_index) begin
          fail($sformatf("rate-control event engine %0d index %0d with no such slice on that engine", rc_engine,
                         rc_slice_index));
        end else begin
          jobs[j].rc_count++;
          jobs[j].rc_cycle = cycle;
          if (expected_flags(jobs[j].slot)[0] != 1) begin
            fail($sformatf("rate-control event for %s, which does not overflow", name(j)));
          end else if (jobs[j].rc_count > 1) begin
            fail($sformatf("second rate-control event for %s", name(j)));
          end
        end
      end

      if (deadlines_pending > 0) begin
        for (int j = 0; j < job_count; j++) begin
          if (jobs[j].deadline >= 0 && jobs[j].first_ar_cycle < 0 && cycle > jobs[j].deadline) begin
            fail($sformatf("%s was not dispatched, but a younger slice was", name(j)));
            jobs[j].deadline = -1;
            deadlines_pending--;
          end else if (jobs[j].deadline >= 0 && jobs[j].first_ar_cycle >= 0) begin
            jobs[j].deadline = -1;
            deadlines_pending--;
          end
        end
      end
    end

    for (int m = 0; m < 4; m++) begin
      int j;
      j = cur_job[m];
      write_error[m] <= j >= 0 && 32'(jobs[j].bursts_issued) == write_error_burst(jobs[j].slot);
      hold_b[m] <= hold_request && j >= 0 && job_written(j);
      hold_r[m] <= j >= 0 && jobs[j].slot == hold_r_slot && cycle < jobs[j].first_ar_cycle + hold_r_cycles;
      hold_r_address[m] <= j >= 0 ? held_beat_address(jobs[j].slot) : 32'd0;
      hold_w[m] <= j >= 0 && jobs[j].slot == hold_w_slot && cycle < jobs[j].first_ar_cycle + hold_w_cycles;
    end
  end

  // end of run
  function automatic void finish_checks();
    for (int j = 0; j < job_count; j++) begin
      if (jobs[j].mismatches > 2) begin
        fail($sformatf("%s: %0d of %0d output beats differ from the model, the first at offset %0d", name(j),
                       jobs[j].mismatches, jobs[j].beats_written, jobs[j].first_mismatch));
      end
      if (jobs[j].state == JOB_ACCEPTED && !jobs[j].optional && !jobs[j].popped && !jobs[j].lost) begin
        fail($sformatf("no record for %s", name(j)));
      end
      if (jobs[j].state == JOB_ACCEPTED && jobs[j].popped && jobs[j].engine >= 0) begin
        $display("SLICE %0d descriptor %0d engine %0d first_read %0d last_write %0d complete %0d", j, jobs[j].slot,
                 jobs[j].engine, jobs[j].first_ar_cycle, jobs[j].last_w_cycle, jobs[j].close_cycle);
      end
    end
  endfunction

  // Throughput from the ports. A slice is taken to code from the end of its context initialization to the W
  // beat that carries its last coded byte (COMP_BYTES of the descriptor, or its last beat on overflow), less the
  // latency of the initialization pipeline and of the flush, packing and drain. That latency is measured on an
  // empty slice run alone beforehand (the time from its first AR to its first W beat, less 512 cycles of
  // initialization and its one bin) and taken down to the least that a slice's last beat can have. Initializations are replayed from the first AR of each slice, which follows
  // its dispatch by a few cycles: 512 cycles each, one at a time in dispatch order, as the one initializer serves
  // them. The bins of a slice are spread evenly over its span, and the figure counts them only over the cycles in
  // which all four engines are inside a span.
  function automatic void throughput(input real period_ns, input int first_job, input longint latency);
    longint starts [MAX_JOBS];
    longint ends [MAX_JOBS];
    int     engines [MAX_JOBS];
    real    weights [MAX_JOBS];
    int     used [MAX_JOBS];
    longint points [2 * MAX_JOBS];
    int     count;
    int     point_count;
    longint initializer_free;
    longint first_start;
    longint last_end;
    real    all_bins;
    real    window_bins;
    longint window_cycles;
    count = 0;
    all_bins = 0;
    first_start = -1;
    last_end = -1;
    for (int j = first_job; j < job_count; j++) begin
      if (jobs[j].state == JOB_ACCEPTED && jobs[j].first_ar_cycle >= 0 && jobs[j].last_w_cycle >= 0) begin
        used[count] = j;
        count++;
      end
    end
    for (int a = 1; a < count; a++) begin
      for (int b = a; b > 0 && jobs[used[b]].first_ar_cycle < jobs[used[b - 1]].first_ar_cycle; b--) begin
        int swap;
        swap = used[b];
        used[b] = used[b - 1];
        used[b - 1] = swap;
      end
    end
    initializer_free = 0;
    for (int i = 0; i < count; i++) begin
      int j;
      longint start;
      j = used[i];
      start = jobs[j].first_ar_cycle > initializer_free ? jobs[j].first_ar_cycle : initializer_free;
      initializer_free = start + INIT_CYCLES;
      starts[i] = initializer_free;
      ends[i] = (jobs[j].data_end_cycle >= 0 ? jobs[j].data_end_cycle : jobs[j].last_w_cycle) - latency;
      engines[i] = jobs[j].engine;
      weights[i] = (ends[i] > starts[i]) ? real'(slice_bins(jobs[j].slot)) / real'(ends[i] - starts[i]) : 0.0;
      all_bins += real'(slice_bins(jobs[j].slot));
      if (first_start < 0 || jobs[j].first_ar_cycle < first_start) begin
        first_start = jobs[j].first_ar_cycle;
      end
      if (jobs[j].last_b_cycle > last_end) begin
        last_end = jobs[j].last_b_cycle;
      end
      points[2 * i] = starts[i];
      points[2 * i + 1] = ends[i];
      if (trace) begin
        $display("coding span of %s on engine %0d: read %0d, coding %0d to %0d, %0d bins in %0d cycles", name(j),
                 engines[i], jobs[j].first_ar_cycle, starts[i], ends[i], slice_bins(jobs[j].slot), ends[i] - starts[i]);
      end
    end
    point_count = 2 * count;
    for (int a = 1; a < point_count; a++) begin
      for (int b = a; b > 0 && points[b] < points[b - 1]; b--) begin
        longint swap;
        swap = points[b];
        points[b] = points[b - 1];
        points[b - 1] = swap;
      end
    end
    window_bins = 0;
    window_cycles = 0;
    for (int p = 0; p + 1 < point_count; p++) begin
      bit active [4];
      real segment_bins;
      if (points[p + 1] <= points[p]) begin
        continue;
      end
      active = '{0, 0, 0, 0};
      segment_bins = 0;
      for (int i = 0; i < count; i++) begin
        if (starts[i] <= points[p] && ends[i] >= points[p + 1]) begin
          active[engines[i]] = 1;
          segment_bins += weights[i] * real'(points[p + 1] - points[p]);
        end
      end
      if (active[0] && active[1] && active[2] && active[3]) begin
        window_cycles += points[p + 1] - points[p];
        window_bins += segment_bins;
      end
    end
    if (window_cycles == 0 || last_end <= first_start) begin
      fail("throughput: no span in which all four engines were coding");
      return;
    end
    $display("throughput: %0.0f bins over %0d cycles with all four engines coding, %0.0f bins in all over %0d cycles",
             window_bins, window_cycles, all_bins, last_end - first_start);
    $display("FIGURE mbin_per_s %0.2f", window_bins / (real'(window_cycles) * period_ns) * 1000.0);
    $display("FIGURE workload_mbin_per_s %0.2f", all_bins / (real'(last_end - first_start) * period_ns) * 1000.0);
  endfunction

endmodule
