// Register ring node
module ring_node (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  output logic        reset_indication_ack,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [15:0] response_data,
  input  logic        reset_indication
);

  localparam logic [1:0] TYPE_READ = 2'b01;
  localparam logic [1:0] TYPE_WRITE = 2'b10;
  localparam logic [1:0] TYPE_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_RESET = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    ISSUE,
    WAIT_ACKNOWLEDGE,
    SEND_HEADER,
    SEND_DATA
  } node_state;

  node_state state;
  logic acknowledge_synced;
  logic indication_synced;
  logic header_seen;
  logic forward_data;
  logic word_is_header;
  logic word_is_data;
  logic [1:0] word_type;
  logic [1:0] hop_count;
  logic is_request;
  logic output_slot_taken;
  logic forward_header;
  logic take_header;
  logic forward_data_word;
  logic take_data_word;
  logic send_header;
  logic load_response;
  logic [1:0] status_next;
  logic [15:0] data_next;
  logic [1:0] response_status_held;
  logic [15:0] response_data_held;
  logic [15:0] response_header;
  logic out_valid_next;
  logic [15:0] out_data_next;
  logic address_clk;
  logic data_clk;
  logic response_clk;

  // Synchronize the core handshake
  // These keep tracking through a ring reset, so that a stale acknowledge is never taken for a low one.
  synchronizer u_acknowledge_sync (
    .clk     (ring_clk),
    .reset   (1'b0),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  synchronizer u_indication_sync (
    .clk     (ring_clk),
    .reset   (1'b0),
    .data_in (reset_indication),
    .data_out(indication_synced)
  );

  // Classify the incoming word
  assign word_is_header = ring_in_valid & ~header_seen;
  assign word_is_data = ring_in_valid & header_seen;
  assign word_type = ring_in_data[15:14];
  assign hop_count = ring_in_data[13:12];
  assign is_request = (word_type == TYPE_READ) | (word_type == TYPE_WRITE);

  // Drop a packet that arrives while the response data word leaves
  assign output_slot_taken = (state == SEND_DATA);

  assign forward_header = word_is_header & ~output_slot_taken & ((word_type == TYPE_RESPONSE) | (is_request & (hop_count != 2'd0)));
  assign take_header = word_is_header & ~output_slot_taken & is_request & (hop_count == 2'd0) & (state == IDLE);
  assign forward_data_word = word_is_data & forward_data;
  assign take_data_word = word_is_data & (state == RECEIVE);
  assign send_header = (state == SEND_HEADER) & ~ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      header_seen <= 1'b0;
      forward_data <= 1'b0;
    end else begin
      header_seen <= word_is_header;
      forward_data <= forward_header;
    end
  end

  // Build the outgoing word
  assign response_header = {TYPE_RESPONSE, 2'b00, response_status_held, 2'b00, request_address};

  always_comb begin
    out_valid_next = 1'b0;
    out_data_next = '0;
    if (send_header) begin
      out_valid_next = 1'b1;
      out_data_next = response_header;
    end else if (output_slot_taken) begin
      out_valid_next = 1'b1;
      out_data_next = response_data_held;
    end else if (forward_header & is_request) begin
      out_valid_next = 1'b1;
      out_data_next = {word_type, hop_count - 2'd1, ring_in_data[11:0]};
    end else if (forward_header | forward_data_word) begin
      out_valid_next = 1'b1;
      out_data_next = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data <= out_data_next;
    end
  end

  // Hold the request fields
  clock_gate u_address_gate (
    .clk        (ring_clk),
    .enable     (take_header),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_write <= (word_type == TYPE_WRITE);
    request_address <= ring_in_data[7:0];
  end

  clock_gate u_data_gate (
    .clk        (ring_clk),
    .enable     (take_data_word),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= ring_in_data;
  end

  // Choose the response
  always_comb begin
    load_response = 1'b0;
    status_next = STATUS_RESET;
    data_next = '0;
    if ((state == ISSUE) | (state == WAIT_ACKNOWLEDGE)) begin
      if (indication_synced) begin
        load_response = 1'b1;
      end else if ((state == WAIT_ACKNOWLEDGE) & acknowledge_synced) begin
        load_response = 1'b1;
        status_next = response_status;
        data_next = response_data;
      end
    end
  end

  clock_gate u_response_gate (
    .clk        (ring_clk),
    .enable     (load_response),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status_held <= status_next;
    response_data_held <= data_next;
  end

  // Sequence one access at a time
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_header) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (take_data_word) begin
            state <= ISSUE;
          end else begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          if (indication_synced) begin
            state <= SEND_HEADER;
          end else if (~acknowledge_synced) begin
            state <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (load_response) begin
            state <= SEND_HEADER;
            request <= 1'b0;
          end
        end
        SEND_HEADER: begin
          if (send_header) begin
            state <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Acknowledge the core's reset indication
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      reset_indication_ack <= 1'b0;
    end else begin
      reset_indication_ack <= indication_synced;
    end
  end

endmodule
