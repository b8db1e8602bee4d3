// APB3 slave on pclk that passes each access to the core through a four-phase handshake.
module ces_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,           // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        apb_request,
  output logic [11:0] apb_address,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_ready
);

  // SYNCHRONIZERS
  logic ack_seen;
  logic ready_seen;

  ces_sync u_ack_sync (
    .clk      (pclk),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  ces_sync u_ready_sync (
    .clk      (pclk),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  // ACCESS STATE
  // An access starts on psel in either phase, so one whose setup phase fell in the last cycles of reset is still
  // served.
  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUEST,
    DONE
  } apb_state_t;

  apb_state_t apb_state;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_state   <= IDLE;
      apb_request <= 1'b0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
      prdata      <= '0;
    end else begin
      case (apb_state)
        IDLE: begin
          if (psel) begin
            if (!ready_seen) begin
              apb_state <= DONE;
              pready    <= 1'b1;
              pslverr   <= 1'b1;
              prdata    <= '0;
            end else if (!ack_seen) begin
              apb_state   <= REQUEST;
              apb_request <= 1'b1;
            end else begin
              apb_state <= PENDING;
            end
          end
        end
        PENDING: begin
          if (!ready_seen) begin
            apb_state <= DONE;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
          end else if (!ack_seen) begin
            apb_state   <= REQUEST;
            apb_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (!ready_seen) begin
            apb_state   <= DONE;
            apb_request <= 1'b0;
            pready      <= 1'b1;
            pslverr     <= 1'b1;
            prdata      <= '0;
          end else if (ack_seen) begin
            apb_state   <= DONE;
            apb_request <= 1'b0;
            pready      <= 1'b1;
            pslverr     <= core_error;
            prdata      <= core_rdata;
          end
        end
        default: begin
          if (penable || !psel) begin
            apb_state <= IDLE;
            pready    <= 1'b0;
            pslverr   <= 1'b0;
          end
        end
      endcase
    end
  end

  // ACCESS LATCH
  // Loaded only while no request is up and never in reset, so the core sees a stable access even when this side is
  // reset under it.
  logic [9:0] address_word;

  always_ff @(posedge pclk) begin
    if (rst_n && (apb_state == IDLE) && psel) begin
      address_word <= paddr[11:2];
      apb_write    <= pwrite;
      apb_wdata    <= pwdata;
    end
  end

  assign apb_address = {address_word, 2'b00};

endmodule
