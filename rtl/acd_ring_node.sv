// Register ring stop
//
// Flits pass through one register in the ring clock domain, and a request for this node
// is taken off the ring and answered from the same place. The ID register is served here,
// and every other address crosses to the core clock by a four-phase handshake with request
// and acknowledge both reset low. The core acts only on a request that it has first seen
// low, and while the ring side sees the core in reset it drops its request and answers
// with status 1.

module acd_ring_node
  import acd_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [3:0]  node_id,
  input  logic [15:0] id_value,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data,
  input  logic        reg_known
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    START,
    WAIT_ACKNOWLEDGE,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  // ring side
  state_t      state_q;
  logic        data_next_q;
  logic        data_ours_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [15:0] data_q;
  logic        request_q;
  logic [1:0]  status_q;
  logic [15:0] response_q;
  logic        out_valid_q;
  logic [15:0] out_data_q;

  // core side
  logic        acknowledge_q;
  logic        seen_low_q;
  logic        hold_known_q;
  logic [15:0] hold_data_q;

  logic        request_core;
  logic        acknowledge_ring;
  logic        core_reset_ring;

  // crossings
  acd_sync u_sync_request (
    .clk(core_clk),
    .d  (request_q),
    .q  (request_core)
  );

  acd_sync u_sync_acknowledge (
    .clk(ring_clk),
    .d  (acknowledge_q),
    .q  (acknowledge_ring)
  );

  acd_sync u_sync_core_reset (
    .clk(ring_clk),
    .d  (core_reset),
    .q  (core_reset_ring)
  );

  // flit parsing
  logic in_valid;
  logic header_ours;
  logic data_ours;
  logic forward;
  logic send_header;

  assign in_valid = ring_in_valid & ~ring_reset;
  assign header_ours = in_valid & ~data_next_q & ~ring_in_data[RING_OP_RESPONSE]
                     & (ring_in_data[RING_NODE_LSB +: 4] == node_id);
  assign data_ours = in_valid & data_next_q & data_ours_q;
  assign forward = in_valid & ~header_ours & ~data_ours;
  assign send_header = (state_q == SEND_HEADER) & ~forward;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_next_q <= 1'b0;
      data_ours_q <= 1'b0;
    end else begin
      data_next_q <= in_valid & ~data_next_q;
      data_ours_q <= header_ours;
    end
  end

  // access
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state_q <= IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (header_ours) begin
            state_q <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          state_q <= data_ours ? START : IDLE;
        end
        START: begin
          if (address_q == '0 || core_reset_ring) begin
            state_q <= SEND_HEADER;
          end else if (!acknowledge_ring) begin
            request_q <= 1'b1;
            state_q <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_ring || core_reset_ring) begin
            request_q <= 1'b0;
            state_q <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (send_header) begin
            state_q <= SEND_DATA;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request fields
  always_ff @(posedge ring_clk) begin
    if (state_q == IDLE && header_ours) begin
      write_q <= ring_in_data[RING_OP_WRITE];
      address_q <= ring_in_data[RING_ADDR_LSB +: 8];
    end
    if (state_q == TAKE_DATA && data_ours) begin
      data_q <= ring_in_data;
    end
  end

  // response: the ID here, else the core's answer, else core in reset
  always_ff @(posedge ring_clk) begin
    if (state_q == START) begin
      if (address_q == '0) begin
        status_q <= RING_STATUS_OK;
        response_q <= write_q ? data_q : id_value;
      end else if (core_reset_ring) begin
        status_q <= RING_STATUS_CORE_RESET;
        response_q <= write_q ? data_q : '0;
      end
    end else if (state_q == WAIT_ACKNOWLEDGE) begin
      if (acknowledge_ring) begin
        status_q <= hold_known_q ? RING_STATUS_OK : RING_STATUS_NO_REGISTER;
        response_q <= !hold_known_q ? '0 : write_q ? data_q : hold_data_q;
      end else if (core_reset_ring) begin
        status_q <= RING_STATUS_CORE_RESET;
        response_q <= write_q ? data_q : '0;
      end
    end
  end

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= forward | send_header | (state_q == SEND_DATA);
    end
    if (state_q == SEND_DATA) begin
      out_data_q <= response_q;
    end else if (send_header) begin
      out_data_q <= {1'b1, write_q, node_id, address_q, status_q};
    end else begin
      out_data_q <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid_q & ~ring_reset;
  assign ring_out_data = out_data_q;

  // core side of the handshake
  logic accept;

  assign accept = request_core & seen_low_q & ~acknowledge_q & ~core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seen_low_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request_core) begin
        seen_low_q <= 1'b1;
        acknowledge_q <= 1'b0;
      end else if (accept) begin
        seen_low_q <= 1'b0;
        acknowledge_q <= 1'b1;
      end
    end
  end

  // The holding register has no reset and loads only on a new access, so a core reset
  // cannot change data that the ring side is about to take.
  always_ff @(posedge core_clk) begin
    if (accept) begin
      hold_known_q <= reg_known;
      hold_data_q <= reg_read_data;
    end
  end

  // Request fields are held in the ring domain for as long as the request is high.
  assign reg_valid = accept;
  assign reg_write = write_q;
  assign reg_address = address_q;
  assign reg_write_data = data_q;

endmodule
