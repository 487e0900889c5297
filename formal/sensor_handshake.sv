// ============================================================================
// sensor_handshake.sv  -  droop sensor code held across every capture edge
// ============================================================================
module sensor_handshake (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic [1:0] phase,
  input  logic [9:0] code,
  input  logic       req_sampled,
  input  logic [9:0] pm_threshold
);

  // Each step is one clk edge, and phase, code and req are the sensor's values
  // at that edge. A change between two edges can land close to either of them.

  // ---------------------------------------------------------------- sensor phases
  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] HOLD     = 2'd1;
  localparam logic [1:0] RELEASED = 2'd2;
  localparam logic [1:0] DROPPED  = 2'd3;

  logic       req;
  logic       sensor_ack;
  logic       pm_flag;
  logic [9:0] reading_code;
  logic       reading_valid;
  logic [7:0] reading_count;

  assign req = (phase == HOLD) | (phase == RELEASED);

  dtu_top_sensor dut (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .sensor_code   (code),
    .sensor_req    (req_sampled),
    .sensor_ack    (sensor_ack),
    .pm_threshold  (pm_threshold),
    .pm_flag       (pm_flag),
    .reading_code  (reading_code),
    .reading_valid (reading_valid),
    .reading_count (reading_count)
  );

  // ---------------------------------------------------------------- history
  logic [2:0] cycles = 3'd0;
  logic [1:0] phase_last;
  logic [9:0] code_last;
  logic [9:0] code_before;
  logic       req_last           = 1'b0;
  logic       req_before         = 1'b0;
  logic       req_sampled_last   = 1'b0;
  logic       req_sampled_before = 1'b0;
  logic       ack_last;
  logic       rst_last;
  logic [7:0] count_last;
  logic       capture_last;
  logic       took_reading_last     = 1'b0;
  logic [9:0] offered_code;
  logic       request_captured      = 1'b0;
  logic       acknowledged_in_reset = 1'b0;
  logic       request_start;
  logic       took_reading;

  assign request_start = (phase == HOLD) & (phase_last != HOLD);
  assign took_reading  = (cycles != 3'd0) & rst_last & (reading_count != count_last);

  always_ff @(posedge clk) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
    phase_last         <= phase;
    code_last          <= code;
    code_before        <= code_last;
    req_last           <= req;
    req_before         <= req_last;
    req_sampled_last   <= req_sampled;
    req_sampled_before <= req_sampled_last;
    ack_last           <= sensor_ack;
    rst_last           <= rst_core_n;
    count_last         <= reading_count;
    capture_last       <= dut.capture;
    took_reading_last  <= took_reading;
    if ((cycles >= 3'd5) && !rst_last && !ack_last && sensor_ack) begin
      acknowledged_in_reset <= 1'b1;
    end
    if (request_start) begin
      offered_code     <= code;
      request_captured <= 1'b0;
    end else if (took_reading) begin
      request_captured <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- power-up
  // The synchronizer, captured and acknowledge flops have no reset and may show
  // a false ack for the first four edges. The sensor keeps req low for the first
  // three edges and raises it only on a low ack, and the core reset covers the
  // first two edges.
  always_comb begin
    if (cycles < 3'd3) begin
      assume (phase == IDLE);
    end
    if (cycles < 3'd2) begin
      assume (!rst_core_n);
    end
  end

  // ---------------------------------------------------------------- sensor behaviour
  // The sensor raises req with a code held, keeps the code until it sees ack
  // high, drops req, and starts again only once it has seen ack low.
  always_comb begin
    if (cycles != 3'd0) begin
      case (phase_last)
        IDLE: begin
          assume (phase == IDLE || (phase == HOLD && !sensor_ack));
        end
        HOLD: begin
          assume (phase != IDLE);
          if (!sensor_ack) begin
            assume (phase == HOLD);
          end
          if (phase == HOLD) begin
            assume (code == code_last);
          end
        end
        RELEASED: begin
          assume (phase == RELEASED || phase == DROPPED);
        end
        default: begin
          assume (phase == DROPPED || ((phase == IDLE || phase == HOLD) && !sensor_ack));
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- sampling of req
  // An edge near a change of req may take the old or the new value, but one
  // change is never seen as new and then old again.
  always_comb begin
    if (cycles != 3'd0) begin
      assume (req_sampled_last == req_last
              || (req_before != req_last && req_sampled_before == req_before)
              || req != req_last);
    end
  end

  // ---------------------------------------------------------------- capture edge
  // A capture at the previous edge shows here as a new reading count. The code
  // must not have moved in the cycle before that edge nor in the cycle after
  // it, and ack rises one edge after the capture.
  always_comb begin
    if (took_reading) begin
      capture_in_hold:          assert (phase_last == HOLD);
      code_settled_at_capture:  assert (code_before == code_last);
      code_held_after_capture:  assert (code == code_last);
      ack_low_at_capture:       assert (!ack_last && !sensor_ack);
      reading_is_offered_code:  assert (reading_code == offered_code);
      one_capture_per_request:  assert (!request_captured);
    end
    if (took_reading_last) begin
      ack_after_capture:        assert (sensor_ack);
    end
  end

  // ---------------------------------------------------------------- capture enable
  // The code pins' hold exception also covers the loop from the ack flop
  // through the sensor back to the capture register. That loop needs no hold
  // check while the capture enable is low in every cycle with ack high and in
  // the cycle whose closing edge raises ack. The check starts at the third
  // edge: before it, power-up values may raise capture, but the core reset
  // loads zero into the capture register.
  always_comb begin
    if (cycles >= 3'd2) begin
      ack_masks_capture: assert (!(dut.capture && sensor_ack));
    end
    if (cycles >= 3'd3 && !ack_last && sensor_ack) begin
      ack_edge_masks_capture: assert (!capture_last);
    end
  end

  // ---------------------------------------------------------------- ack levels
  // ack changes only while the sensor waits for that change, so the sensor
  // never samples it near an edge.
  always_comb begin
    if (cycles >= 3'd5) begin
      if (!ack_last && sensor_ack) begin
        assert (phase_last == HOLD);
      end
      if (ack_last && !sensor_ack) begin
        assert (phase_last == DROPPED);
      end
    end
  end

  // ---------------------------------------------------------------- reach
  // A capture, and a capture after a request that a core reset acknowledged
  // without taking its code.
  always_comb begin
    cover (took_reading);
    cover (took_reading && acknowledged_in_reset);
  end

endmodule
