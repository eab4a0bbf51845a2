// Read slot arbitration, bank read requests and the groups in flight to the collectors.
module vrf_lane_arbiter #(
  parameter int COLLECTOR_DEPTH = vrf_pkg::COLLECTOR_DEPTH_DEFAULT
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] frame,
  input  logic [5:0] want,
  input  logic [5:0] bank,
  input  logic [4:0] buffered [6],
  input  logic [2:0] start_count [3],   // by port, 0 once the first element may be presented
  input  logic [7:0] word [6],
  input  logic [5:0] request_first [6],
  input  logic [1:0] request_start [6],
  input  logic [2:0] request_count [6],
  input  logic [3:0] collector_count [6],
  output logic [5:0] grant,
  output logic [1:0] read_request,
  output logic [7:0] read_word [2],
  output logic [1:0] land_valid,
  output logic [2:0] land_stream [2],
  output logic [1:0] land_start [2],
  output logic [2:0] land_count [2],
  output logic [5:0] drop,
  output logic [5:0] drop_first [6],
  output logic [3:0] drop_elements [6]
);

  logic [5:0] lost_q;
  logic [5:0] lost;
  logic [5:0] owner;
  logic [9:0] key [6];
  logic [5:0] beats [6];                 // beats[s][t]: s goes before t on a shared bank

  // READ PORT ORDER
  // Each bank serves one stream in every cycle. A slot owner and a stream that lost its slot in
  // this frame come first, fewer elements buffered ahead and the owner on a tie. The key is built
  // from registers only, so the want inputs pass through just the final compare and mask.
  assign owner = frame == 2'd3 ? 6'b000000 : {2{3'b001 << frame}};

  always_comb begin
    for (int stream = 0; stream < 6; stream++) begin
      key[stream] = {~(owner[stream] | lost_q[stream]), buffered[stream], ~owner[stream],
                     start_count[stream < 3 ? 0 : (stream < 5 ? 1 : 2)]};
    end
    for (int stream = 0; stream < 6; stream++) begin
      for (int other = 0; other < 6; other++) begin
        if (other == stream) begin
          beats[stream][other] = 1'b1;
        end else if (other > stream) begin
          beats[stream][other] = key[stream] <= key[other];
        end else begin
          beats[stream][other] = key[stream] < key[other];
        end
      end
    end
    for (int stream = 0; stream < 6; stream++) begin
      grant[stream] = want[stream];
      for (int other = 0; other < 6; other++) begin
        if (want[other] && bank[other] == bank[stream] && !beats[stream][other]) begin
          grant[stream] = 1'b0;
        end
      end
    end
  end

  assign lost = owner & want & ~grant;

  always_ff @(posedge clk) begin
    if (!rst_n || frame == 2'd3) begin
      lost_q <= '0;
    end else begin
      lost_q <= lost_q | lost;
    end
  end

  // BANK REQUESTS
  logic [2:0] request_stream [2];
  logic [5:0] first_in [2];
  logic [1:0] start_in [2];
  logic [2:0] count_in [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      read_request[side] = 1'b0;
      read_word[side] = '0;
      request_stream[side] = '0;
      first_in[side] = '0;
      start_in[side] = '0;
      count_in[side] = '0;
      for (int stream = 0; stream < 6; stream++) begin
        if (grant[stream] && bank[stream] == side[0]) begin
          read_request[side] = 1'b1;
          read_word[side] = read_word[side] | word[stream];
          request_stream[side] = request_stream[side] | 3'(stream);
          first_in[side] = first_in[side] | request_first[stream];
          start_in[side] = start_in[side] | request_start[stream];
          count_in[side] = count_in[side] | request_count[stream];
        end
      end
    end
  end

  // GROUPS IN FLIGHT
  logic [1:0] address_valid_q;
  logic [2:0] address_stream_q [2];
  logic [5:0] address_first_q [2];
  logic [1:0] address_start_q [2];
  logic [2:0] address_count_q [2];
  logic [1:0] access_valid_q;
  logic [2:0] access_stream_q [2];
  logic [5:0] access_first_q [2];
  logic [1:0] access_start_q [2];
  logic [2:0] access_count_q [2];
  logic [1:0] fits;
  logic [1:0] killed;

  // STREAM STATE BY STREAM NUMBER
  logic [3:0] stream_collector_count [8];
  logic [7:0] stream_drop;

  for (genvar stream = 0; stream < 8; stream++) begin : g_count
    if (stream < 6) begin : g_used
      assign stream_collector_count[stream] = collector_count[stream];
    end else begin : g_unused
      assign stream_collector_count[stream] = '0;
    end
  end

  assign stream_drop = {2'b00, drop};

  // A group that does not fit when it lands is dropped with the stream's younger group.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [4:0] after;

    assign after = {1'b0, stream_collector_count[access_stream_q[side]]} + {2'd0, access_count_q[side]};
    assign fits[side] = after <= 5'(COLLECTOR_DEPTH);
    assign land_valid[side] = access_valid_q[side] && fits[side];
    assign land_stream[side] = access_stream_q[side];
    assign land_start[side] = access_start_q[side];
    assign land_count[side] = access_count_q[side];
    assign killed[side] = address_valid_q[side] && stream_drop[address_stream_q[side]];
  end

  always_comb begin
    for (int stream = 0; stream < 6; stream++) begin
      drop[stream] = 1'b0;
      drop_first[stream] = '0;
      drop_elements[stream] = '0;
      for (int side = 0; side < 2; side++) begin
        if (access_valid_q[side] && !fits[side] && access_stream_q[side] == 3'(stream)) begin
          drop[stream] = 1'b1;
          drop_first[stream] = access_first_q[side];
          drop_elements[stream] = drop_elements[stream] + {1'b0, access_count_q[side]};
        end
        if (address_valid_q[side] && address_stream_q[side] == 3'(stream)) begin
          drop_elements[stream] = drop_elements[stream] + {1'b0, address_count_q[side]};
        end
      end
      if (!drop[stream]) begin
        drop_elements[stream] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid_q <= '0;
      access_valid_q <= '0;
    end else begin
      address_valid_q <= read_request;
      access_valid_q <= address_valid_q & ~killed;
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      address_stream_q[side] <= request_stream[side];
      address_first_q[side] <= first_in[side];
      address_start_q[side] <= start_in[side];
      address_count_q[side] <= count_in[side];
      access_stream_q[side] <= address_stream_q[side];
      access_first_q[side] <= address_first_q[side];
      access_start_q[side] <= address_start_q[side];
      access_count_q[side] <= address_count_q[side];
    end
  end

endmodule
