// Core registers and command control
module core_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  input  logic        reset_indication_ack,
  output logic        acknowledge,
  output logic [1:0]  response_status,
  output logic [15:0] response_data,
  output logic        reset_indication,
  output logic [3:0]  ref_delay,
  output logic [3:0]  mu_shift,
  output logic [3:0]  target_set,
  output logic [3:0]  start_set,
  output logic        load_start_set,
  output logic        capture_start,
  output logic        train_start,
  output logic        select_start,
  output logic [3:0]  select_set,
  input  logic        capture_busy,
  input  logic        record_valid,
  input  logic        train_busy,
  input  logic        train_done,
  input  logic [7:0]  update_count,
  input  logic        select_busy,
  input  logic [3:0]  active_set,
  input  logic        active_stored,
  input  logic        realigned,
  output logic        fw_snapshot_enable,
  output logic        fw_tap_enable,
  output logic        fw_log_enable,
  output logic        fw_write,
  output logic [10:0] fw_address,
  output logic [63:0] fw_write_data,
  input  logic [63:0] snapshot_read_data,
  input  logic [63:0] tap_read_data,
  input  logic [31:0] log_read_data
);

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_BUSY = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b11;

  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_STATUS = 5'h01;
  localparam logic [4:0] ADDRESS_REF_DELAY = 5'h02;
  localparam logic [4:0] ADDRESS_MU_SHIFT = 5'h03;
  localparam logic [4:0] ADDRESS_TRAIN_CONFIG = 5'h04;
  localparam logic [4:0] ADDRESS_COMMAND = 5'h05;
  localparam logic [4:0] ADDRESS_ACTIVE_SET = 5'h06;
  localparam logic [4:0] ADDRESS_UPDATES = 5'h07;
  localparam logic [4:0] ADDRESS_MEM_SELECT = 5'h08;
  localparam logic [4:0] ADDRESS_MEM_ADDR = 5'h09;
  localparam logic [4:0] ADDRESS_MEM_COMMAND = 5'h0A;
  localparam logic [4:0] ADDRESS_UNUSED = 5'h0B;
  localparam logic [4:0] ADDRESS_MEM_WDATA0 = 5'h0C;
  localparam logic [4:0] ADDRESS_MEM_WDATA3 = 5'h0F;
  localparam logic [4:0] ADDRESS_MEM_RDATA0 = 5'h10;
  localparam logic [4:0] ADDRESS_MEM_RDATA3 = 5'h13;

  localparam logic [15:0] BLOCK_ID = 16'h5243;

  localparam logic [1:0] COMMAND_CAPTURE = 2'd1;
  localparam logic [1:0] COMMAND_TRAIN = 2'd2;
  localparam logic [1:0] COMMAND_SELECT = 2'd3;

  localparam logic [1:0] MEMORY_SNAPSHOT = 2'd0;
  localparam logic [1:0] MEMORY_TAP_STORE = 2'd1;
  localparam logic [1:0] MEMORY_LOG = 2'd2;

  localparam logic [1:0] MEMORY_COMMAND_READ = 2'd1;
  localparam logic [1:0] MEMORY_COMMAND_WRITE = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    DECODE,
    EXECUTE,
    MEMORY_WAIT_FIRST,
    MEMORY_WAIT_SECOND,
    MEMORY_READ,
    RESPOND,
    RELEASE
  } access_state;

  access_state state;
  logic request_synced;
  logic indication_ack_synced;
  logic armed;
  logic request_lost;
  logic accept;
  logic held_write;
  logic [7:0] held_address;
  logic [15:0] held_data;
  logic request_clk;
  logic [19:0] address_select;
  logic [3:0] wdata_select;
  logic [3:0] rdata_select;
  logic address_known;
  logic address_read_only;

  logic [1:0] decision;
  logic decide_status_clear;
  logic decide_ref_delay;
  logic decide_mu_shift;
  logic decide_train_config;
  logic decide_mem_select;
  logic decide_mem_addr;
  logic [3:0] decide_mem_wdata;
  logic decide_capture;
  logic decide_train;
  logic decide_select;
  logic decide_memory_read;
  logic decide_memory_write;
  logic [1:0] memory_command;
  logic memory_busy;
  logic command_busy;

  logic [1:0] decided_status;
  logic write_status_clear;
  logic write_ref_delay;
  logic write_mu_shift;
  logic write_train_config;
  logic write_mem_select;
  logic write_mem_addr;
  logic [3:0] write_mem_wdata;
  logic memory_read;

  logic realigned_sticky;
  logic train_done_sticky;
  logic [8:0] train_config;
  logic [1:0] mem_select;
  logic [10:0] mem_addr;
  logic [15:0] mem_wdata [4];
  logic [63:0] mem_rdata;
  logic [63:0] memory_read_word;
  logic [15:0] status_word;
  logic [15:0] read_value;
  logic load_response;
  logic [1:0] status_next;
  logic [15:0] data_next;

  logic ref_delay_clk;
  logic mu_shift_clk;
  logic train_config_clk;
  logic mem_select_clk;
  logic mem_addr_clk;
  logic [3:0] mem_wdata_clk;
  logic mem_rdata_clk;
  logic response_clk;

  // Synchronize the ring handshake
  // These keep tracking through a core reset, so that a request held across it is never taken for a low one.
  synchronizer u_request_sync (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (request),
    .data_out(request_synced)
  );

  synchronizer u_indication_ack_sync (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (reset_indication_ack),
    .data_out(indication_ack_synced)
  );

  // Hold the reset indication until the ring node has seen it
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_indication <= 1'b1;
    end else if (indication_ack_synced) begin
      reset_indication <= 1'b0;
    end
  end

  // Arm once the request is seen low after the indication falls
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (~reset_indication & ~request_synced) begin
      armed <= 1'b1;
    end
  end

  assign accept = (state == IDLE) & armed & request_synced;

  // Capture the request fields
  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_write <= request_write;
    held_address <= request_address;
    held_data <= request_data;
  end

  // Decode the access and check the resource rules
  assign memory_command = held_data[1:0];
  assign command_busy = capture_busy | train_busy | select_busy;

  always_comb begin
    case (mem_select)
      MEMORY_SNAPSHOT: memory_busy = capture_busy | train_busy;
      MEMORY_TAP_STORE: memory_busy = train_busy | select_busy;
      default: memory_busy = train_busy;
    endcase
  end

  // Decode the address one cycle ahead of the checks
  always_ff @(posedge clk) begin
    for (int index = 0; index < 20; index++) begin
      address_select[index] <= (held_address == 8'(index));
    end
  end

  assign wdata_select = address_select[ADDRESS_MEM_WDATA3:ADDRESS_MEM_WDATA0];
  assign rdata_select = address_select[ADDRESS_MEM_RDATA3:ADDRESS_MEM_RDATA0];
  assign address_known = (|address_select) & ~address_select[ADDRESS_UNUSED];
  assign address_read_only = address_select[ADDRESS_ID] | address_select[ADDRESS_ACTIVE_SET] | address_select[ADDRESS_UPDATES] | (|rdata_select);

  always_comb begin
    decision = STATUS_OK;
    decide_capture = 1'b0;
    decide_train = 1'b0;
    decide_select = 1'b0;
    decide_memory_read = 1'b0;
    decide_memory_write = 1'b0;
    if (~address_known) begin
      decision = STATUS_ERROR;
    end else if (held_write & address_read_only) begin
      decision = STATUS_ERROR;
    end else if (held_write & address_select[ADDRESS_COMMAND]) begin
      if (held_data[1:0] == 2'd0) begin
        decision = STATUS_ERROR;
      end else if (command_busy) begin
        decision = STATUS_BUSY;
      end else if ((held_data[1:0] == COMMAND_TRAIN) & ~record_valid) begin
        decision = STATUS_ERROR;
      end else begin
        decide_capture = (held_data[1:0] == COMMAND_CAPTURE);
        decide_train = (held_data[1:0] == COMMAND_TRAIN);
        decide_select = (held_data[1:0] == COMMAND_SELECT);
      end
    end else if (held_write & address_select[ADDRESS_MEM_COMMAND]) begin
      if ((memory_command != MEMORY_COMMAND_READ) & (memory_command != MEMORY_COMMAND_WRITE)) begin
        decision = STATUS_ERROR;
      end else if (mem_select == 2'd3) begin
        decision = STATUS_ERROR;
      end else if ((memory_command == MEMORY_COMMAND_WRITE) & (mem_select == MEMORY_LOG)) begin
        decision = STATUS_ERROR;
      end else if (memory_busy) begin
        decision = STATUS_BUSY;
      end else begin
        decide_memory_read = (memory_command == MEMORY_COMMAND_READ);
        decide_memory_write = (memory_command == MEMORY_COMMAND_WRITE);
      end
    end
  end

  assign decide_status_clear = held_write & address_select[ADDRESS_STATUS];
  assign decide_ref_delay = held_write & address_select[ADDRESS_REF_DELAY];
  assign decide_mu_shift = held_write & address_select[ADDRESS_MU_SHIFT];
  assign decide_train_config = held_write & address_select[ADDRESS_TRAIN_CONFIG];
  assign decide_mem_select = held_write & address_select[ADDRESS_MEM_SELECT];
  assign decide_mem_addr = held_write & address_select[ADDRESS_MEM_ADDR];
  assign decide_mem_wdata = {4{held_write}} & wdata_select;

  // Register the decision for the execute cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      decided_status <= STATUS_OK;
      write_status_clear <= 1'b0;
      write_ref_delay <= 1'b0;
      write_mu_shift <= 1'b0;
      write_train_config <= 1'b0;
      write_mem_select <= 1'b0;
      write_mem_addr <= 1'b0;
      write_mem_wdata <= '0;
      capture_start <= 1'b0;
      train_start <= 1'b0;
      select_start <= 1'b0;
      memory_read <= 1'b0;
      fw_snapshot_enable <= 1'b0;
      fw_tap_enable <= 1'b0;
      fw_log_enable <= 1'b0;
      fw_write <= 1'b0;
    end else begin
      decided_status <= decision;
      write_status_clear <= (state == DECODE) & decide_status_clear;
      write_ref_delay <= (state == DECODE) & decide_ref_delay;
      write_mu_shift <= (state == DECODE) & decide_mu_shift;
      write_train_config <= (state == DECODE) & decide_train_config;
      write_mem_select <= (state == DECODE) & decide_mem_select;
      write_mem_addr <= (state == DECODE) & decide_mem_addr;
      write_mem_wdata <= {4{state == DECODE}} & decide_mem_wdata;
      capture_start <= (state == DECODE) & decide_capture;
      train_start <= (state == DECODE) & decide_train;
      select_start <= (state == DECODE) & decide_select;
      memory_read <= (state == DECODE) & decide_memory_read;
      fw_snapshot_enable <= (state == DECODE) & (decide_memory_read | decide_memory_write) & (mem_select == MEMORY_SNAPSHOT);
      fw_tap_enable <= (state == DECODE) & (decide_memory_read | decide_memory_write) & (mem_select == MEMORY_TAP_STORE);
      fw_log_enable <= (state == DECODE) & decide_memory_read & (mem_select == MEMORY_LOG);
      fw_write <= (state == DECODE) & decide_memory_write;
    end
  end

  assign select_set = held_data[7:4];

  // Configuration registers
  clock_gate u_ref_delay_gate (
    .clk        (clk),
    .enable     (reset | write_ref_delay),
    .test_enable(scan_en),
    .gated_clk  (ref_delay_clk)
  );

  always_ff @(posedge ref_delay_clk) begin
    if (reset) begin
      ref_delay <= '0;
    end else begin
      ref_delay <= held_data[3:0];
    end
  end

  clock_gate u_mu_shift_gate (
    .clk        (clk),
    .enable     (reset | write_mu_shift),
    .test_enable(scan_en),
    .gated_clk  (mu_shift_clk)
  );

  always_ff @(posedge mu_shift_clk) begin
    if (reset) begin
      mu_shift <= '0;
    end else begin
      mu_shift <= held_data[3:0];
    end
  end

  clock_gate u_train_config_gate (
    .clk        (clk),
    .enable     (reset | write_train_config),
    .test_enable(scan_en),
    .gated_clk  (train_config_clk)
  );

  always_ff @(posedge train_config_clk) begin
    if (reset) begin
      train_config <= '0;
    end else begin
      train_config <= held_data[8:0];
    end
  end

  assign target_set = train_config[3:0];
  assign start_set = train_config[7:4];
  assign load_start_set = train_config[8];

  // Memory access registers
  clock_gate u_mem_select_gate (
    .clk        (clk),
    .enable     (reset | write_mem_select),
    .test_enable(scan_en),
    .gated_clk  (mem_select_clk)
  );

  always_ff @(posedge mem_select_clk) begin
    if (reset) begin
      mem_select <= '0;
    end else begin
      mem_select <= held_data[1:0];
    end
  end

  clock_gate u_mem_addr_gate (
    .clk        (clk),
    .enable     (reset | write_mem_addr),
    .test_enable(scan_en),
    .gated_clk  (mem_addr_clk)
  );

  always_ff @(posedge mem_addr_clk) begin
    if (reset) begin
      mem_addr <= '0;
    end else begin
      mem_addr <= held_data[10:0];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_mem_wdata
    logic [15:0] value;

    clock_gate u_mem_wdata_gate (
      .clk        (clk),
      .enable     (reset | write_mem_wdata[word]),
      .test_enable(scan_en),
      .gated_clk  (mem_wdata_clk[word])
    );

    always_ff @(posedge mem_wdata_clk[word]) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= held_data;
      end
    end

    assign mem_wdata[word] = value;
  end

  assign fw_address = mem_addr;
  assign fw_write_data = {mem_wdata[3], mem_wdata[2], mem_wdata[1], mem_wdata[0]};

  // Load the read word three cycles after the memory request
  always_comb begin
    case (mem_select)
      MEMORY_SNAPSHOT: memory_read_word = snapshot_read_data;
      MEMORY_TAP_STORE: memory_read_word = tap_read_data;
      default: memory_read_word = {32'd0, log_read_data};
    endcase
  end

  clock_gate u_mem_rdata_gate (
    .clk        (clk),
    .enable     (reset | (state == MEMORY_READ)),
    .test_enable(scan_en),
    .gated_clk  (mem_rdata_clk)
  );

  always_ff @(posedge mem_rdata_clk) begin
    if (reset) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= memory_read_word;
    end
  end

  // Sticky status bits
  // A new event wins over a clear in the same cycle, so that no event is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      realigned_sticky <= 1'b0;
      train_done_sticky <= 1'b0;
    end else begin
      realigned_sticky <= realigned | (realigned_sticky & ~(write_status_clear & held_data[4]));
      train_done_sticky <= train_done | (train_done_sticky & ~(write_status_clear & held_data[5]));
    end
  end

  // Select the register read value
  assign status_word = {10'd0, train_done_sticky, realigned_sticky, record_valid, select_busy, train_busy, capture_busy};

  always_comb begin
    read_value = {16{address_select[ADDRESS_ID]}} & BLOCK_ID;
    read_value |= {16{address_select[ADDRESS_STATUS]}} & status_word;
    read_value |= {16{address_select[ADDRESS_REF_DELAY]}} & {12'd0, ref_delay};
    read_value |= {16{address_select[ADDRESS_MU_SHIFT]}} & {12'd0, mu_shift};
    read_value |= {16{address_select[ADDRESS_TRAIN_CONFIG]}} & {7'd0, train_config};
    read_value |= {16{address_select[ADDRESS_ACTIVE_SET]}} & {11'd0, active_stored, active_set};
    read_value |= {16{address_select[ADDRESS_UPDATES]}} & {8'd0, update_count};
    read_value |= {16{address_select[ADDRESS_MEM_SELECT]}} & {14'd0, mem_select};
    read_value |= {16{address_select[ADDRESS_MEM_ADDR]}} & {5'd0, mem_addr};
    for (int word = 0; word < 4; word++) begin
      read_value |= {16{wdata_select[word]}} & mem_wdata[word];
      read_value |= {16{rdata_select[word]}} & mem_rdata[16*word +: 16];
    end
  end

  // Load the response ahead of the acknowledge
  assign load_response = ((state == EXECUTE) & ~memory_read) | (state == MEMORY_READ);
  assign status_next = (state == MEMORY_READ) ? STATUS_OK : decided_status;
  assign data_next = (~held_write & (decided_status == STATUS_OK)) ? read_value : 16'd0;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (load_response),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status <= status_next;
    response_data <= data_next;
  end

  // Note a request that falls before it is acknowledged
  // A ring reset lowers the request of an access that is already under way. The access is completed without an
  // acknowledge, so that a later request never receives its response.
  always_ff @(posedge clk) begin
    if (reset | (state == IDLE)) begin
      request_lost <= 1'b0;
    end else if (~request_synced) begin
      request_lost <= 1'b1;
    end
  end

  // Sequence the access and the four-phase handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= DECODE;
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (memory_read) begin
            state <= MEMORY_WAIT_FIRST;
          end else begin
            state <= RESPOND;
          end
        end
        MEMORY_WAIT_FIRST: begin
          state <= MEMORY_WAIT_SECOND;
        end
        MEMORY_WAIT_SECOND: begin
          state <= MEMORY_READ;
        end
        MEMORY_READ: begin
          state <= RESPOND;
        end
        RESPOND: begin
          if (request_lost | ~request_synced) begin
            state <= IDLE;
          end else begin
            state <= RELEASE;
            acknowledge <= 1'b1;
          end
        end
        RELEASE: begin
          if (~request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
