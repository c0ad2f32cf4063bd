// Mailboxes, send slots and I/O words of the eight sequencer threads.
module etu_seq_io #(
  parameter sequencer_id = 0
) (
  input               clk,
  input               rst_n,

  // M stage access
  input               access,          // valid load or store in the I/O words
  input      [2:0]    thread,
  input      [3:0]    index,           // address bits [5:2]
  input               store,
  input      [31:0]   store_data,
  input      [23:0]   time_now,
  input      [23:0]   angle_now,
  output reg [31:0]   read_data,
  output              blocked,
  output     [7:0]    irq_set,

  // router source
  output reg [7:0]    event_valid,
  output     [8*5-1:0]  event_dest,
  output     [8*53-1:0] event_word,
  input      [7:0]    event_grant,

  // router destination
  input      [7:0]    delivery_valid,
  input      [52:0]   delivery_word,
  input      [4:0]    delivery_source,
  output reg [7:0]    credit_return
);

  localparam MBOX_STATUS = 4'd0;
  localparam MBOX_TIME = 4'd1;
  localparam MBOX_ANGLE = 4'd2;
  localparam MBOX_INFO = 4'd3;
  localparam MBOX_POP = 4'd4;
  localparam SEND_TIME = 4'd8;
  localparam SEND_ANGLE = 4'd9;
  localparam SEND = 4'd10;
  localparam SEND_STATUS = 4'd11;
  localparam TIME_NOW = 4'd12;
  localparam ANGLE_NOW = 4'd13;
  localparam THREAD_ID = 4'd14;
  localparam IRQ = 4'd15;

  integer t;

  // DELIVERY INPUT REGISTER
  reg [7:0]  input_valid;
  reg [52:0] input_word;
  reg [4:0]  input_source;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 8'b0;
      input_word <= 53'b0;
      input_source <= 5'b0;
    end else begin
      input_valid <= delivery_valid;
      if (|delivery_valid) begin
        input_word <= delivery_word;
        input_source <= delivery_source;
      end
    end
  end

  // MAILBOXES
  reg [7:0]  mailbox_full;
  reg [23:0] mailbox_time [0:7];
  reg [23:0] mailbox_angle [0:7];
  reg [4:0]  mailbox_control [0:7];
  reg [4:0]  mailbox_source [0:7];

  wire pop = access && !store && index == MBOX_POP && mailbox_full[thread];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (t = 0; t < 8; t = t + 1) begin
        mailbox_full[t] <= 1'b0;
        mailbox_time[t] <= 24'b0;
        mailbox_angle[t] <= 24'b0;
        mailbox_control[t] <= 5'b0;
        mailbox_source[t] <= 5'b0;
      end
      credit_return <= 8'b0;
    end else begin
      for (t = 0; t < 8; t = t + 1) begin
        if (input_valid[t]) begin
          mailbox_full[t] <= 1'b1;
          mailbox_time[t] <= input_word[52:29];
          mailbox_angle[t] <= input_word[28:5];
          mailbox_control[t] <= input_word[4:0];
          mailbox_source[t] <= input_source;
        end else if (pop && thread == t[2:0]) begin
          mailbox_full[t] <= 1'b0;
        end
        credit_return[t] <= pop && thread == t[2:0];
      end
    end
  end

  // SEND SLOTS
  reg [23:0] send_time [0:7];
  reg [23:0] send_angle [0:7];
  reg [52:0] slot_word [0:7];
  reg [4:0]  slot_dest [0:7];

  wire send = access && store && index == SEND && !event_valid[thread];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (t = 0; t < 8; t = t + 1) begin
        send_time[t] <= 24'b0;
        send_angle[t] <= 24'b0;
        slot_word[t] <= 53'b0;
        slot_dest[t] <= 5'b0;
      end
      event_valid <= 8'b0;
    end else begin
      for (t = 0; t < 8; t = t + 1) begin
        if (access && store && thread == t[2:0] && index == SEND_TIME)
          send_time[t] <= store_data[23:0];
        if (access && store && thread == t[2:0] && index == SEND_ANGLE)
          send_angle[t] <= store_data[23:0];
        if (send && thread == t[2:0]) begin
          slot_word[t] <= {send_time[t], send_angle[t], store_data[4:0]};
          slot_dest[t] <= store_data[12:8];
          event_valid[t] <= 1'b1;
        end else if (event_grant[t]) begin
          event_valid[t] <= 1'b0;
        end
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : source
      assign event_word[53*g +: 53] = slot_word[g];
      assign event_dest[5*g +: 5] = slot_dest[g];
    end
  endgenerate

  // BLOCKING AND INTERRUPTS
  assign blocked = access && ((!store && index == MBOX_POP && !mailbox_full[thread])
                           || (store && index == SEND && event_valid[thread]));

  assign irq_set = (access && store && index == IRQ) ? (8'b1 << thread) : 8'b0;

  // LOAD DATA
  wire [31:0] mailbox_info = {19'b0, mailbox_source[thread], 3'b0, mailbox_control[thread]};

  always @(*) begin
    case (index)
      MBOX_STATUS: read_data = {31'b0, mailbox_full[thread]};
      MBOX_TIME: read_data = {8'b0, mailbox_time[thread]};
      MBOX_ANGLE: read_data = {8'b0, mailbox_angle[thread]};
      MBOX_INFO, MBOX_POP: read_data = mailbox_info;
      SEND_STATUS: read_data = {31'b0, event_valid[thread]};
      TIME_NOW: read_data = {8'b0, time_now};
      ANGLE_NOW: read_data = {8'b0, angle_now};
      THREAD_ID: read_data = {28'b0, sequencer_id != 0, thread};
      default: read_data = 32'b0;
    endcase
  end

endmodule
