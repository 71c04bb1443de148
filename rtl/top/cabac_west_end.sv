// Everything on clk_fab, at the band's west end beside its pins: the AHB-Lite slave, the
// registers, both halves of both mailboxes, the capture of both resets and the rate-control
// outputs. The spine is about 2 mm away and is reached only through two clk_core word links.
// A message held by the core half of the message mailbox is sent as consecutive words and
// acknowledged on the spine's answer. Record words from the spine go straight into the record
// mailbox's hold register, whose release returns the spine's record credit.
module cabac_west_end
  import cabac_top_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      rst_core_sync_n,
  input  logic                      clk_fab,
  input  logic                      rst_fab_n,
  input  logic                      test_mode,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [11:2]               ahb_haddr,
  input  logic                      ahb_transfer,
  input  logic                      ahb_hwrite,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic                      irq,

  // rate-control status
  input  logic [ENGINES-1:0]        overflow_event,
  input  logic [ENGINES-1:0][7:0]   slice_index,
  output logic                      rc_valid,
  output logic [1:0]                rc_engine,
  output logic [7:0]                rc_slice_index,

  // links to the spine
  output logic                      fwd_valid,
  output logic                      fwd_kind,
  output logic                      fwd_first,
  output logic [31:0]               fwd_data,
  input  logic                      back_valid,
  input  logic                      back_kind,
  input  logic                      back_first,
  input  logic [LINK_BACK_BITS-1:0] back_data,
  output logic                      record_credit
);

  // resets
  logic core_up_fab_n;
  logic core_in_reset_flag;
  logic core_reset_fab;
  logic fab_reset_core;

  // rst_core_n raises the fab side's flag at once. The fab logic, STATUS included, sees only the
  // synchronized copy.
  cabac_reset_sync u_core_reset_flag (
    .clk      (clk_fab),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_up_fab_n)
  );

  assign core_in_reset_flag = !core_up_fab_n;

  cabac_sync2 #(.W(1)) u_core_reset_copy (
    .clk  (clk_fab),
    .rst_n(rst_fab_n),
    .d    (core_in_reset_flag),
    .q    (core_reset_fab)
  );

  cabac_sync2 #(.W(1)) u_fab_reset_copy (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (!rst_fab_n),
    .q    (fab_reset_core)
  );

  // fab side
  logic          reg_write;
  logic [9:0]    reg_index;
  descriptor_t   pushed_descriptor;
  logic          se_words_zero;
  logic          message_ready;
  logic          message_send;
  logic          message_load;
  core_message_t message;
  logic          message_busy;
  logic          message_done;
  logic          message_dropped;
  logic          message_refused;
  logic          message_req;
  core_message_t message_hold;
  logic          message_hold_clk;
  logic          message_ack;
  logic          message_ack_refused;
  logic          record_valid;
  logic          record_taken;
  logic          record_req;
  completion_t   record_hold;
  logic          record_ack;
  logic          record_ack_response;

  cabac_ahb_slave u_ahb_slave (
    .clk          (clk_fab),
    .rst_n        (rst_fab_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_transfer (ahb_transfer),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .descriptor   (pushed_descriptor),
    .se_words_zero(se_words_zero),
    .core_reset   (core_reset_fab),
    .tx_ready     (message_ready),
    .tx_send      (message_send),
    .tx_message   (message),
    .tx_done      (message_done),
    .tx_dropped   (message_dropped),
    .tx_refused   (message_refused)
  );

  cabac_reg_file u_reg_file (
    .clk          (clk_fab),
    .rst_n        (rst_fab_n),
    .test_mode    (test_mode),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .write_data   (ahb_hwdata),
    .read_data    (ahb_hrdata),
    .core_in_reset(core_reset_fab),
    .mailbox_busy (message_busy),
    .descriptor   (pushed_descriptor),
    .se_words_zero(se_words_zero),
    .record_valid (record_valid),
    .record       (record_hold),
    .record_taken (record_taken),
    .irq          (irq)
  );

  // The core half reads the hold register for five cycles, up to three core cycles after a fab
  // reset asserts. Four more fab cycles after the reset keep a new PUSH from changing it meanwhile,
  // even at a 50 MHz core clock.
  cabac_mailbox_tx #(.WAKE_CYCLES(4)) u_message_tx (
    .clk          (clk_fab),
    .rst_n        (rst_fab_n),
    .peer_in_reset(core_reset_fab),
    .send         (message_send),
    .ready        (message_ready),
    .load         (message_load),
    .busy         (message_busy),
    .done         (message_done),
    .dropped      (message_dropped),
    .response     (message_refused),
    .req          (message_req),
    .ack          (message_ack),
    .ack_response (message_ack_refused)
  );

  // message hold register, no reset
  cabac_clock_gate u_message_hold_gate (
    .clk    (clk_fab),
    .enable (message_load),
    .test_en(test_mode),
    .gclk   (message_hold_clk)
  );

  always_ff @(posedge message_hold_clk) begin
    message_hold <= message;
  end

  cabac_mailbox_rx u_record_rx (
    .clk           (clk_fab),
    .rst_n         (rst_fab_n),
    .peer_in_reset (core_reset_fab),
    .req           (record_req),
    .valid         (record_valid),
    .taken         (record_taken),
    .taken_response(1'b0),
    .ack           (record_ack),
    .ack_response  (record_ack_response)
  );

  // core half of the message mailbox
  logic message_valid;
  logic message_taken;
  logic answer;
  logic answer_refused;

  cabac_mailbox_rx u_message_rx (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .peer_in_reset (fab_reset_core),
    .req           (message_req),
    .valid         (message_valid),
    .taken         (message_taken),
    .taken_response(answer_refused),
    .ack           (message_ack),
    .ack_response  (message_ack_refused)
  );

  // message words, most significant first
  localparam int DESCRIPTOR_WORDS = 5;
  localparam int TABLE_WORDS = 2;

  logic [2:0]  word;
  logic [2:0]  last_word;
  logic [31:0] word_data;

  assign last_word = message_hold.table_write ? 3'(TABLE_WORDS - 1) : 3'(DESCRIPTOR_WORDS - 1);

  logic [$bits(descriptor_t)-1:0] body;
  logic [31:0]                    table_word;
  logic [31:0]                    descriptor_word;

  assign body = message_hold.body;
  assign table_word = word[0] ? {23'h0, body[40:32]} : body[31:0];
  assign descriptor_word = (word == 3'd0) ? body[143:112] :
                           (word == 3'd1) ? body[111:80] :
                           (word == 3'd2) ? body[79:48] :
                           (word == 3'd3) ? body[47:16] :
                           {body[15:0], 16'h0000};
  assign word_data = message_hold.table_write ? table_word : descriptor_word;

  // link sender
  // The state holds the one message credit: IDLE has it, WAIT_ANSWER waits for it. A message
  // that the mailbox drops in mid-send is cut short and gets no answer. One dropped after its last
  // word still gets an answer, which is then swallowed, so that it can't acknowledge the next
  // message.
  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT_ANSWER
  } send_state_t;

  send_state_t send_state;
  logic        abandoned;

  assign message_taken = (send_state == WAIT_ANSWER) && answer && message_valid && !abandoned;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      send_state <= IDLE;
      word <= '0;
      abandoned <= 1'b0;
      fwd_valid <= 1'b0;
      fwd_kind <= 1'b0;
      fwd_first <= 1'b0;
      fwd_data <= '0;
    end else begin
      fwd_valid <= 1'b0;
      case (send_state)
        IDLE: begin
          word <= '0;
          if (message_valid) begin
            send_state <= SEND;
          end
        end
        SEND: begin
          if (!message_valid) begin
            send_state <= IDLE;
          end else begin
            fwd_valid <= 1'b1;
            fwd_kind <= message_hold.table_write;
            fwd_first <= (word == '0);
            fwd_data <= word_data;
            word <= word + 3'd1;
            if (word == last_word) begin
              send_state <= WAIT_ANSWER;
            end
          end
        end
        default: begin
          if (answer) begin
            abandoned <= 1'b0;
            send_state <= IDLE;
          end else if (!message_valid) begin
            abandoned <= 1'b1;
          end
        end
      endcase
    end
  end

  // return link, captured on arrival
  logic                      back_valid_q;
  logic                      back_kind_q;
  logic                      back_first_q;
  logic [LINK_BACK_BITS-1:0] back_data_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      back_valid_q <= 1'b0;
      back_kind_q <= 1'b0;
      back_first_q <= 1'b0;
      back_data_q <= '0;
    end else begin
      back_valid_q <= back_valid;
      back_kind_q <= back_kind;
      back_first_q <= back_first;
      back_data_q <= back_data;
    end
  end

  assign answer = back_valid_q && !back_kind_q;
  assign answer_refused = back_data_q[0];

  // record hold register, written a word at a time, no reset
  logic       record_word;
  logic [1:0] record_half_load;
  logic [1:0] record_half_clk;
  logic       record_full;
  logic       record_done;
  logic       record_ready;
  logic       record_load;
  logic       record_busy;
  logic       record_dropped;
  logic       record_response;

  assign record_word = back_valid_q && back_kind_q;
  assign record_half_load = {record_word && back_first_q, record_word && !back_first_q};

  for (genvar h = 0; h < 2; h++) begin : g_record_half
    cabac_clock_gate u_gate (
      .clk    (clk_core),
      .enable (record_half_load[h]),
      .test_en(test_mode),
      .gclk   (record_half_clk[h])
    );

    logic [LINK_BACK_BITS-1:0] half;

    always_ff @(posedge record_half_clk[h]) begin
      half <= back_data_q;
    end
  end

  assign record_hold = {g_record_half[1].half, g_record_half[0].half};

  // A dropped record stays full and is sent again once the fab side is out of reset.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      record_full <= 1'b0;
      record_credit <= 1'b0;
    end else begin
      record_credit <= record_done;
      if (record_half_load[0]) begin
        record_full <= 1'b1;
      end else if (record_done) begin
        record_full <= 1'b0;
      end
    end
  end

  cabac_mailbox_tx u_record_tx (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .peer_in_reset(fab_reset_core),
    .send         (record_full),
    .ready        (record_ready),
    .load         (record_load),
    .busy         (record_busy),
    .done         (record_done),
    .dropped      (record_dropped),
    .response     (record_response),
    .req          (record_req),
    .ack          (record_ack),
    .ack_response (record_ack_response)
  );

  // rate control, events captured on arrival
  // The slice indexes are read straight from the channels' registers, which change only at
  // dispatch, long before a slice can overflow and long after its event has been sent.
  logic [ENGINES-1:0] overflow_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= overflow_event;
    end
  end

  cabac_rc_status #(.ENGINES(ENGINES)) u_rc_status (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .overflow_event(overflow_q),
    .slice_index   (slice_index),
    .rc_valid      (rc_valid),
    .rc_engine     (rc_engine),
    .rc_slice_index(rc_slice_index)
  );

  // record handshake outputs that the held record doesn't need
  logic unused_record;

  assign unused_record = ^{record_ready, record_load, record_busy, record_dropped, record_response};

endmodule
