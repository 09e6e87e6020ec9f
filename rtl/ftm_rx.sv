// Packet parser that splits rec_in into queue records and rotation commands.
module ftm_rx
  import ftm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          port_rst,     // one edge ahead of rst
  input  logic          scan_en,

  // PACKET STREAM
  input  logic [127:0]  rec_in_tdata,
  input  logic          rec_in_tvalid,
  input  logic          rec_in_tlast,
  output logic          rec_in_tready,

  // RECORD QUEUE
  output logic          rec_wr_valid,
  output logic [1023:0] rec_wr_word,
  input  logic          rec_wr_ready,
  input  logic [6:0]    rec_free,
  input  logic [1:0]    bank_pending,

  // ROTATION UNIT
  output logic          rot_cmd_valid,
  input  logic          rot_cmd_ready,
  output logic [1:0]    rot_cmd_type,
  output logic [7:0]    rot_cmd_addr,
  output logic [63:0]   rot_cmd_data,
  output logic          rot_cmd_bank,
  input  logic          rot_forming
);

  typedef enum logic [1:0] {
    PARSE_START,
    PARSE_RECORD,
    PARSE_DROP
  } parse_state_t;

  localparam logic [1:0] CMD_CONFIG = 2'd0;
  localparam logic [1:0] CMD_GYRO   = 2'd1;
  localparam logic [1:0] CMD_FRAME  = 2'd2;

  // PORT REGISTER AND SKID
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         accept;
  logic         take;
  logic         head_free;
  logic         skid_valid_next;

  assign accept = rec_in_tvalid & rec_in_tready;
  assign head_free = take | ~head_valid;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~head_free;
    end else begin
      skid_valid_next = accept & ~head_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // The head loads the port whenever it is free, valid or not, so that
  // tvalid stays out of the data enables.
  always_ff @(posedge clk) begin
    if (head_free & skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
    end else if (head_free) begin
      head_data <= rec_in_tdata;
      head_last <= rec_in_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_in_tready) begin
      skid_data <= rec_in_tdata;
      skid_last <= rec_in_tlast;
    end
  end

  // PARSER STATE
  parse_state_t state;
  logic [2:0]   beat_index;
  logic         parity;
  logic         frame_wait;

  // HEAD BEAT DECODE
  logic [3:0] head_type;
  logic       at_start;
  logic       start_record;
  logic       start_command;
  logic       start_frame;
  logic       command_beat;
  logic       last_record_beat;
  logic       hold;
  logic       write_record;
  logic       issue_command;

  assign head_type = head_data[3:0];
  assign at_start = state == PARSE_START;
  assign start_record = at_start & (head_type == PKT_RECORD);
  assign start_command = at_start & ((head_type == PKT_CONFIG) | (head_type == PKT_GYRO) | (head_type == PKT_FRAME));
  assign start_frame = at_start & (head_type == PKT_FRAME);
  assign command_beat = start_command & head_last;
  assign last_record_beat = (state == PARSE_RECORD) & (beat_index == 3'd7);

  always_comb begin
    hold = rot_forming | frame_wait;
    if (last_record_beat & ~rec_wr_ready) begin
      hold = 1'b1;
    end
    if (command_beat & rot_cmd_valid & ~rot_cmd_ready) begin
      hold = 1'b1;
    end
    if (start_frame & head_last & bank_pending[~parity]) begin
      hold = 1'b1;
    end
  end

  assign take = head_valid & ~hold;
  assign write_record = head_valid & last_record_beat & head_last & ~rot_forming & ~frame_wait & rec_wr_ready;
  assign issue_command = take & command_beat;

  // PARSER
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_START;
      beat_index <= 3'd0;
      parity <= 1'b0;
      frame_wait <= 1'b0;
    end else begin
      if (take) begin
        case (state)
          PARSE_START: begin
            if (head_last) begin
              state <= PARSE_START;
            end else if (head_type == PKT_RECORD) begin
              state <= PARSE_RECORD;
            end else begin
              state <= PARSE_DROP;
            end
            beat_index <= 3'd1;
          end
          PARSE_RECORD: begin
            if (head_last) begin
              state <= PARSE_START;
            end else if (beat_index == 3'd7) begin
              state <= PARSE_DROP;
            end
            beat_index <= beat_index + 3'd1;
          end
          default: begin
            if (head_last) begin
              state <= PARSE_START;
            end
          end
        endcase
      end

      if (issue_command & start_frame) begin
        parity <= ~parity;
      end

      // Hold every beat from the frame mark until forming has begun
      if (issue_command & start_frame) begin
        frame_wait <= 1'b1;
      end else if (rot_forming) begin
        frame_wait <= 1'b0;
      end
    end
  end

  // QUEUE ROOM
  // Each packet start taken at the port may be a record, so it claims a queue
  // entry until the parser writes the record or finds that it is none. No
  // packet start is taken without an unclaimed entry, so rec_in_tready is
  // already low on the first beat of a record that meets a full queue.
  logic [1:0] claims;                      // packet starts and records in flight
  logic       expect_start;                // the next port beat starts a packet
  logic       claim;
  logic       release_claim;
  logic [7:0] margin;
  logic       margin_one;
  logic       margin_two;
  logic       expect_start_next;
  logic       room_next;

  assign claim = accept & expect_start;
  assign release_claim = take & (at_start ? ~start_record | head_last : (state == PARSE_RECORD) & (head_last | (beat_index == 3'd7)));

  assign margin = {1'b0, rec_free} - {6'd0, claims};
  assign margin_one = ~margin[7] & (margin[6:0] != 7'd0);
  assign margin_two = ~margin[7] & (margin[6:1] != 6'd0);
  assign expect_start_next = accept ? rec_in_tlast : expect_start;

  // A written record takes its entry and drops its claim in the same edge,
  // so only a claim dropped without a write frees room.
  always_comb begin
    case ({claim, release_claim & ~write_record})
      2'b10: room_next = margin_two;
      2'b01: room_next = 1'b1;
      default: room_next = margin_one;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claims <= 2'd0;
      expect_start <= 1'b1;
    end else begin
      if (claim & ~release_claim) begin
        claims <= claims + 2'd1;
      end else if (release_claim & ~claim) begin
        claims <= claims - 2'd1;
      end
      expect_start <= expect_start_next;
    end
  end

  // The port closes one edge ahead of the unit's reset, so that no beat is
  // taken at the edge where the unit resets.
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      rec_in_tready <= 1'b0;
    end else begin
      rec_in_tready <= ~skid_valid_next & (~expect_start_next | room_next);
    end
  end

  // RECORD STAGING
  // A held beat is written again with the same value, so the staging
  // enables do not wait for the hold decision.
  logic [127:0] staging [7];

  logic staging_clk;

  ftm_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (head_valid & (start_record | (state == PARSE_RECORD))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (head_valid & start_record) begin
      staging[0] <= {parity, head_data[126:0]};
    end
    for (int beat = 1; beat < 7; beat++) begin
      if (head_valid & (state == PARSE_RECORD) & (beat_index == 3'(beat))) begin
        staging[beat] <= head_data;
      end
    end
  end

  // The eighth beat goes from the port register straight into the queue
  assign rec_wr_valid = write_record;
  assign rec_wr_word = {head_data, staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};

  // ROTATION COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      rot_cmd_valid <= 1'b0;
    end else begin
      if (issue_command) begin
        rot_cmd_valid <= 1'b1;
      end else if (rot_cmd_ready) begin
        rot_cmd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_command) begin
      rot_cmd_addr <= head_data[15:8];
      rot_cmd_bank <= parity ^ start_frame;
      case (head_type)
        PKT_GYRO: begin
          rot_cmd_type <= CMD_GYRO;
          rot_cmd_data <= head_data[79:16];
        end
        PKT_FRAME: begin
          rot_cmd_type <= CMD_FRAME;
          rot_cmd_data <= head_data[127:64];
        end
        default: begin
          rot_cmd_type <= CMD_CONFIG;
          rot_cmd_data <= head_data[127:64];
        end
      endcase
    end
  end

endmodule
