module nbr_seq #(
  parameter int ROOM_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           die_dq_in,
  input  logic                 die_rb_n,
  output logic [7:0]           die_dq_out,
  output logic                 die_dq_oe,
  output logic                 die_ce_n,
  output logic                 die_cle,
  output logic                 die_ale,
  output logic                 die_we_n,
  output logic                 die_re_n,

  input  logic                 write_valid,
  input  logic [31:0]          write_data,
  output logic                 write_pop,

  output logic                 read_byte_valid,
  output logic [7:0]           read_byte,
  output logic                 read_byte_last,
  output logic                 read_clear,
  input  logic [ROOM_BITS-1:0] read_room,

  input  logic                 config_valid,
  input  logic [9:0]           config_burst_length,
  input  logic                 config_stop,

  input  logic                 abort_request,
  output logic                 abort_acknowledge,

  output logic                 quiet
);

  localparam logic [3:0] RB_GUARD = 4'd8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COMMAND,
    STATE_WRITE,
    STATE_READ_WAIT,
    STATE_READ,
    STATE_ABORT
  } state_t;

  // die input registers
  logic [7:0] dq_in_q;
  logic       rb_n_q;

  always_ff @(posedge clk) begin
    dq_in_q <= die_dq_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_n_q <= 1'b0;
    end else begin
      rb_n_q <= die_rb_n;
    end
  end

  // abort request from the core
  logic abort_sync;

  nbr_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_abort_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (abort_request),
    .q    (abort_sync)
  );

  // head word decode
  logic [2:0] head_opcode;
  logic [1:0] head_count;
  logic       head_command;
  logic       head_write;
  logic       head_read;
  logic       head_noop;

  assign head_opcode = write_data[31:29];
  assign head_count = write_data[28:27];
  assign head_command = head_opcode == 3'd1 && head_count != 2'd0;
  assign head_write = head_opcode == 3'd2;
  assign head_read = head_opcode == 3'd3;
  assign head_noop = !head_command && !head_write && !head_read;

  // burst length clamp
  logic [8:0] burst_last_word;

  always_comb begin
    if (config_burst_length < 10'd16) begin
      burst_last_word = 9'd15;
    end else if (config_burst_length > 10'd512) begin
      burst_last_word = 9'd511;
    end else begin
      burst_last_word = config_burst_length[8:0] - 9'd1;
    end
  end

  // sequencer state
  state_t      state_q;
  state_t      state_d;
  logic [10:0] count_q;
  logic [10:0] count_d;
  logic [23:0] hold_q;
  logic [23:0] hold_d;
  logic [1:0]  hold_address_q;
  logic [1:0]  hold_address_d;
  logic        write_pending_q;
  logic        write_pending_d;
  logic [3:0]  guard_q;
  logic [2:0]  read_stage_q;
  logic [3:0]  read_last_q;
  logic        strobe_before_q;

  // operation start and prefetch
  // A write burst's operation word is popped ahead of time, so that its first
  // data word is at the head when the previous operation ends.
  logic   data_ahead;
  logic   head_operation;
  logic   allow_start;
  logic   start_write;
  logic   start_command;
  logic   start_read;
  logic   take_write;
  logic   drop_noop;
  state_t active_state;
  logic [10:0] active_count;

  assign data_ahead = state_q == STATE_WRITE && count_q >= 11'd3;
  assign head_operation = write_valid && !data_ahead && !write_pending_q && state_q != STATE_ABORT;
  // discard
  // The acknowledge is held until the write gearbox is empty, because a parity
  // error and its acknowledge can both pass while the stack clock is stopped,
  // and words queued before the error must not run as operations afterwards.
  // The read gearbox must be empty too, so that no word of the abandoned burst
  // is left for the core once it stops discarding.
  logic discard;
  logic read_empty;

  assign read_empty = read_room == ROOM_BITS'(1 << (ROOM_BITS - 1));
  assign discard = abort_sync || (abort_acknowledge && (write_valid || !read_empty));
  assign allow_start = config_valid && !config_stop && !discard;
  assign start_write = allow_start && state_q == STATE_IDLE && write_pending_q;
  assign start_command = allow_start && state_q == STATE_IDLE && head_operation && head_command;
  assign start_read = allow_start && state_q == STATE_IDLE && head_operation && head_read;
  assign take_write = allow_start && head_operation && head_write;
  assign drop_noop = allow_start && head_operation && head_noop;

  always_comb begin
    active_state = state_q;
    active_count = count_q;
    if (start_write) begin
      active_state = STATE_WRITE;
      active_count = {burst_last_word, 2'b11};
    end else if (start_command) begin
      active_state = STATE_COMMAND;
      active_count = {9'd0, head_count - 2'd1};
    end else if (start_read) begin
      active_state = STATE_READ_WAIT;
      active_count = {burst_last_word, 2'b11};
    end
  end

  // read flow control
  logic [2:0] in_flight;
  logic       room;
  logic       ready;

  assign in_flight = 3'(!die_re_n) + 3'(read_stage_q[0]) + 3'(read_stage_q[1]) + 3'(read_stage_q[2]);
  assign room = read_room > ROOM_BITS'(in_flight);
  // The guard is loaded one edge after the command cycle, so the command cycle
  // itself must also hold off a read that starts right behind it.
  assign ready = guard_q == 4'd0 && rb_n_q && !die_cle && !die_ale;

  // next cycle
  logic       command_cycle;
  logic       address_cycle;
  logic       write_cycle;
  logic       read_cycle;
  logic       strobe;
  logic [7:0] byte_out;
  logic       operation_next;

  always_comb begin
    state_d = active_state;
    count_d = active_count;
    hold_d = hold_q;
    hold_address_d = hold_address_q;
    write_pending_d = write_pending_q;
    command_cycle = 1'b0;
    address_cycle = 1'b0;
    write_cycle = 1'b0;
    read_cycle = 1'b0;
    byte_out = 8'h00;
    write_pop = 1'b0;

    if (discard) begin
      state_d = STATE_ABORT;
      write_pending_d = 1'b0;
      write_pop = write_valid;
    end else if (state_q == STATE_ABORT) begin
      state_d = STATE_IDLE;
    end else begin
      if (take_write) begin
        write_pop = 1'b1;
        write_pending_d = 1'b1;
      end
      if (drop_noop || start_command || start_read) begin
        write_pop = 1'b1;
      end
      if (start_write) begin
        write_pending_d = 1'b0;
      end

      if (!config_stop) begin
        case (active_state)
          STATE_COMMAND: begin
            if (start_command) begin
              byte_out = write_data[7:0];
              address_cycle = write_data[24];
              hold_d = {8'h00, write_data[23:8]};
              hold_address_d = write_data[26:25];
            end else begin
              byte_out = hold_q[7:0];
              address_cycle = hold_address_q[0];
              hold_d = {8'h00, hold_q[23:8]};
              hold_address_d = {1'b0, hold_address_q[1]};
            end
            command_cycle = !address_cycle;
          end

          STATE_WRITE: begin
            if (active_count[1:0] == 2'b11) begin
              if (write_valid) begin
                write_cycle = 1'b1;
                byte_out = write_data[7:0];
                hold_d = write_data[31:8];
                write_pop = 1'b1;
              end
            end else begin
              write_cycle = 1'b1;
              byte_out = hold_q[7:0];
              hold_d = {8'h00, hold_q[23:8]};
            end
          end

          STATE_READ_WAIT,
          STATE_READ: begin
            if (active_state == STATE_READ || ready) begin
              state_d = STATE_READ;
              read_cycle = room;
            end
          end

          default: begin
          end
        endcase
      end
    end

    strobe = command_cycle || address_cycle || write_cycle || read_cycle;
    if (strobe) begin
      if (active_count == 11'd0) begin
        state_d = STATE_IDLE;
      end else begin
        count_d = active_count - 11'd1;
      end
    end

    operation_next = strobe || take_write || (state_d != STATE_IDLE && state_d != STATE_ABORT);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      count_q <= '0;
      hold_address_q <= '0;
      write_pending_q <= 1'b0;
    end else begin
      state_q <= state_d;
      count_q <= count_d;
      hold_address_q <= hold_address_d;
      write_pending_q <= write_pending_d;
    end
  end

  always_ff @(posedge clk) begin
    hold_q <= hold_d;
  end

  // die outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      die_dq_out <= 8'h00;
      die_dq_oe <= 1'b0;
      die_ce_n <= 1'b1;
      die_cle <= 1'b0;
      die_ale <= 1'b0;
      die_we_n <= 1'b1;
      die_re_n <= 1'b1;
    end else begin
      die_dq_out <= byte_out;
      die_dq_oe <= command_cycle || address_cycle || write_cycle;
      die_ce_n <= !operation_next;
      die_cle <= command_cycle;
      die_ale <= address_cycle;
      die_we_n <= !(command_cycle || address_cycle || write_cycle);
      die_re_n <= !read_cycle;
    end
  end

  // ready/busy guard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q <= 4'd0;
    end else if (die_cle || die_ale) begin
      guard_q <= RB_GUARD;
    end else if (guard_q != 4'd0) begin
      guard_q <= guard_q - 4'd1;
    end
  end

  // read bytes in flight
  // The byte of a strobe in cycle t is in dq_in_q from edge t + 3. An abort
  // empties the pipeline, so that no byte of the abandoned burst follows read_clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_q <= '0;
      read_last_q <= '0;
    end else if (abort_sync) begin
      read_stage_q <= '0;
      read_last_q <= '0;
    end else begin
      read_stage_q <= {read_stage_q[1:0], !die_re_n};
      read_last_q <= {read_last_q[2:0], read_cycle && active_count == 11'd0};
    end
  end

  assign read_byte_valid = read_stage_q[2];
  assign read_byte = dq_in_q;
  assign read_byte_last = read_last_q[3];

  // abort handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_acknowledge <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      abort_acknowledge <= discard;
      read_clear <= abort_sync && !abort_acknowledge;
    end
  end

  // quiescence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_before_q <= 1'b0;
      quiet <= 1'b0;
    end else begin
      strobe_before_q <= !die_we_n || !die_re_n;
      quiet <= config_stop && !strobe && die_we_n && die_re_n && !strobe_before_q;
    end
  end

endmodule
