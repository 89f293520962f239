// Register port, control and counters

module hru_regs #(
  parameter int ENTRIES = 92
) (
  input  logic               clk,
  input  logic               core_reset_n,
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               reg_reset_n,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [5:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  input  logic               alloc_accept,
  input  logic               alloc_stall,
  input  logic [2:0]         resolve_count,
  input  logic [2:0]         mispredict_count,
  input  logic               restore_valid,
  input  logic [ENTRIES-1:0] squash_mask,
  input  logic               alloc_ready,
  input  logic               restore_busy,
  input  logic [ENTRIES-1:0] entry_valid
);

  localparam logic [5:0] ADDRESS_ID         = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL    = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS     = 6'h02;
  localparam logic [5:0] ADDRESS_ALLOC      = 6'h03;
  localparam logic [5:0] ADDRESS_RESOLVE    = 6'h04;
  localparam logic [5:0] ADDRESS_MISPREDICT = 6'h05;
  localparam logic [5:0] ADDRESS_RESTORE    = 6'h06;
  localparam logic [5:0] ADDRESS_SQUASH     = 6'h07;
  localparam logic [5:0] ADDRESS_STALL      = 6'h08;

  localparam logic [31:0] ID_VALUE = {16'h4852, 8'(ENTRIES), 8'h01};

  // Count the bits set
  function automatic logic [6:0] population(input logic [ENTRIES-1:0] bits);
    logic [6:0] sum;
    sum = 7'd0;
    for (int i = 0; i < ENTRIES; i++)
      sum = sum + 7'(bits[i]);
    population = sum;
  endfunction

  // Front end on reg_clk

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    RELEASE
  } front_state_t;

  front_state_t front_state;
  logic         front_request;
  logic         hold_write;
  logic [5:0]   hold_addr;
  logic [31:0]  hold_wdata;
  logic         acknowledge_sync;
  logic         core_acknowledge;
  logic [31:0]  core_rdata;

  // Capture the request and follow the core through the handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      front_state <= IDLE;
      front_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (front_state)
        IDLE: begin
          if (reg_req) begin
            front_request <= 1'b1;
            front_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            reg_rdata <= core_rdata;
            reg_ack <= 1'b1;
            front_state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!reg_req) begin
            reg_rdata <= 32'd0;
            reg_ack <= 1'b0;
            front_request <= 1'b0;
            front_state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync)
            front_state <= IDLE;
        end
      endcase
    end
  end

  // Hold the access until the core has taken it
  always_ff @(posedge reg_clk) begin
    if (front_state == IDLE && reg_req) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  hru_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  // Core half of the handshake on clk

  logic handshake_reset_n;
  logic handshake_settle;
  logic handshake_settled_n;
  logic core_settle;
  logic core_settled_n;
  logic handshake_active;
  logic request_sync;
  logic access;

  // Hold the core half in reset until the reg_clk domain has left it
  hru_reset_sync u_handshake_reset_sync (
    .clk           (clk),
    .async_reset_n (reg_rst_n),
    .release_n     (reg_reset_n),
    .reset_n       (handshake_reset_n)
  );

  // Retime both resets' assertion.
  // A reset synchroniser's output falls at any time, and it must not reach
  // the handshake's reset and enable logic below inside their setup window.
  always_ff @(posedge clk) begin
    handshake_settle <= handshake_reset_n;
    handshake_settled_n <= handshake_settle;
    core_settle <= core_reset_n;
    core_settled_n <= core_settle;
  end

  hru_sync u_request_sync (
    .clk (clk),
    .d   (front_request),
    .q   (request_sync)
  );

  // Stop accesses from the first clk edge of a clk reset on, the edge at
  // which the registers that they read and write are cleared.
  assign handshake_active = core_settle && core_settled_n && handshake_settled_n;

  // Perform the access once, on the rising request.
  // The request synchroniser has no reset and can still show an aborted
  // request, so the reset gates the access too.
  assign access = handshake_active && request_sync && !core_acknowledge;

  // Follow the request, holding still while the clk domain is in reset.
  // The acknowledge belongs to the register port's reset, so a clk reset
  // after the access neither repeats it nor drops reg_ack.
  always_ff @(posedge clk) begin
    if (!handshake_settled_n)
      core_acknowledge <= 1'b0;
    else if (core_settle && core_settled_n)
      core_acknowledge <= request_sync;
  end

  // Control register and counters

  logic        count_enable;
  logic        control_write;
  logic        counter_clear;
  logic [31:0] read_value;

  assign control_write = access && hold_write && hold_addr == ADDRESS_CONTROL;
  assign counter_clear = control_write && hold_wdata[1];

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      count_enable <= 1'b1;
    else if (control_write)
      count_enable <= hold_wdata[0];
  end

  // Register the events, then their sums
  logic               alloc_event;
  logic               stall_event;
  logic               restore_event;
  logic [2:0]         resolve_event;
  logic [2:0]         mispredict_event;
  logic [ENTRIES-1:0] squash_event;
  logic [6:0]         squash_sum;

  always_ff @(posedge clk) begin
    alloc_event <= alloc_accept;
    stall_event <= alloc_stall;
    restore_event <= restore_valid;
    resolve_event <= resolve_count;
    mispredict_event <= mispredict_count;
    squash_event <= squash_mask;
    squash_sum <= population(squash_event);
  end

  logic [31:0] alloc_counter;
  logic [31:0] resolve_counter;
  logic [31:0] mispredict_counter;
  logic [31:0] restore_counter;
  logic [31:0] squash_counter;
  logic [31:0] stall_counter;

  // Count while enabled, the clear taking priority
  always_ff @(posedge clk) begin
    if (!core_reset_n || counter_clear) begin
      alloc_counter <= 32'd0;
      resolve_counter <= 32'd0;
      mispredict_counter <= 32'd0;
      restore_counter <= 32'd0;
      squash_counter <= 32'd0;
      stall_counter <= 32'd0;
    end else if (count_enable) begin
      alloc_counter <= alloc_counter + 32'(alloc_event);
      resolve_counter <= resolve_counter + 32'(resolve_event);
      mispredict_counter <= mispredict_counter + 32'(mispredict_event);
      restore_counter <= restore_counter + 32'(restore_event);
      squash_counter <= squash_counter + 32'(squash_sum);
      stall_counter <= stall_counter + 32'(stall_event);
    end
  end

  // Sample the status inputs
  logic               status_ready;
  logic               status_busy;
  logic [ENTRIES-1:0] status_valid;
  logic [6:0]         status_count;

  always_ff @(posedge clk) begin
    status_ready <= alloc_ready;
    status_busy <= restore_busy;
    status_valid <= entry_valid;
    status_count <= population(status_valid);
  end

  // Select the register to read
  always_comb begin
    case (hold_addr)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_CONTROL:    read_value = {31'd0, count_enable};
      ADDRESS_STATUS:     read_value = {17'd0, status_count, 6'd0, status_busy, status_ready};
      ADDRESS_ALLOC:      read_value = alloc_counter;
      ADDRESS_RESOLVE:    read_value = resolve_counter;
      ADDRESS_MISPREDICT: read_value = mispredict_counter;
      ADDRESS_RESTORE:    read_value = restore_counter;
      ADDRESS_SQUASH:     read_value = squash_counter;
      ADDRESS_STALL:      read_value = stall_counter;
      default:            read_value = 32'd0;
    endcase
  end

  // Capture the read data, zero for a write
  always_ff @(posedge clk) begin
    if (access)
      core_rdata <= hold_write ? 32'd0 : read_value;
  end

endmodule
