// Read crossbar from the two banks to the six collectors.
module vrf_read_xbar (
  input  logic [255:0] bank_data [2],
  input  logic [1:0]   land_valid,
  input  logic [2:0]   land_stream [2],
  input  logic [1:0]   land_start [2],
  input  logic [2:0]   land_count [2],
  output logic [5:0]   group_write,
  output logic [255:0] group_data [6],
  output logic [1:0]   group_start [6],
  output logic [2:0]   group_count [6]
);

  // A stream makes one request per cycle, so at most one bank lands for it.
  for (genvar stream = 0; stream < 6; stream++) begin : g_stream
    logic from_even;
    logic from_odd;

    assign from_even = land_valid[0] && land_stream[0] == 3'(stream);
    assign from_odd = land_valid[1] && land_stream[1] == 3'(stream);
    assign group_write[stream] = from_even | from_odd;
    assign group_data[stream] = from_odd ? bank_data[1] : bank_data[0];
    assign group_start[stream] = from_odd ? land_start[1] : land_start[0];
    assign group_count[stream] = from_odd ? land_count[1] : land_count[0];
  end

endmodule
