// Configuration ring station on ring_clk.
//
// The station takes one four-byte frame into a shift register, then either
// passes it on (a response, or a request for a later station, with its hop
// count lowered) or performs it through the handshake with the register
// block on clk. The frame register itself holds the address and data for the
// crossing, and is shifted out byte by byte once the response is in place.
// A request that finds the core in reset, or meets a core reset, is returned
// with status 10.
module marb_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_rst_sync_n,

  // ring pins
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  // crossing to the register block
  input  logic        core_up,
  output logic        request,
  output logic [7:0]  request_address,
  output logic        request_write,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [15:0] acknowledge_data
);

  typedef enum logic [1:0] {
    RECEIVE,
    DECODE,
    ACCESS,
    SEND
  } station_state_t;

  station_state_t state;
  logic [1:0]     byte_count;
  logic [31:0]    frame;
  logic           in_ready_q;
  logic           out_valid_q;
  logic           take;
  logic           give;

  // frame byte 0 fields
  logic           is_response;
  logic           is_write;
  logic [3:0]     hop_count;
  logic           is_local;

  assign is_response = frame[7];
  assign is_write    = frame[6];
  assign hop_count   = frame[3:0];
  assign is_local    = !is_response && (hop_count == 4'd0);

  assign take = ring_in_valid && in_ready_q;
  assign give = out_valid_q && ring_out_ready;

  // control
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state       <= RECEIVE;
      byte_count  <= 2'd0;
      in_ready_q  <= 1'b1;
      out_valid_q <= 1'b0;
      request     <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (take) begin
            byte_count <= byte_count + 2'd1;
            if (byte_count == 2'd3) begin
              in_ready_q <= 1'b0;
              state      <= DECODE;
            end
          end
        end

        // A new access waits for the acknowledge of the last one to fall.
        DECODE: begin
          if (!is_local || !core_up) begin
            out_valid_q <= 1'b1;
            state       <= SEND;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state   <= ACCESS;
          end
        end

        ACCESS: begin
          if (!core_up || acknowledge) begin
            request     <= 1'b0;
            out_valid_q <= 1'b1;
            state       <= SEND;
          end
        end

        SEND: begin
          if (give) begin
            byte_count <= byte_count + 2'd1;
            if (byte_count == 2'd3) begin
              out_valid_q <= 1'b0;
              in_ready_q  <= 1'b1;
              state       <= RECEIVE;
            end
          end
        end

        default: state <= RECEIVE;
      endcase
    end
  end

  // frame register
  always_ff @(posedge ring_clk) begin
    case (state)
      RECEIVE: begin
        if (take)
          frame <= {ring_in, frame[31:8]};
      end

      DECODE: begin
        if (!is_response && hop_count != 4'd0)
          frame[3:0] <= hop_count - 4'd1;
        else if (is_local && !core_up)
          frame[7:4] <= {1'b1, is_write, 2'b10};
      end

      ACCESS: begin
        if (!core_up) begin
          frame[7:4] <= {1'b1, is_write, 2'b10};
        end else if (acknowledge) begin
          frame[7:4] <= {1'b1, is_write, 1'b0, acknowledge_error};
          if (!is_write)
            frame[31:16] <= acknowledge_data;
        end
      end

      SEND: begin
        if (give)
          frame <= {8'h00, frame[31:8]};
      end

      default: ;
    endcase
  end

  // crossing fields, held while the request is high
  assign request_address = frame[15:8];
  assign request_write   = is_write;
  assign request_data    = frame[31:16];

  assign ring_out       = frame[7:0];
  assign ring_out_valid = out_valid_q && ring_rst_sync_n;
  assign ring_in_ready  = in_ready_q && ring_rst_sync_n;

endmodule
