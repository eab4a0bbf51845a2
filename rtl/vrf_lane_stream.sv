// Fill state of one read stream: next element, bypass or bank mode, and its read request.
module vrf_lane_stream #(
  parameter int COLLECTOR_DEPTH = vrf_pkg::COLLECTOR_DEPTH_DEFAULT
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       activate,          // an instruction becomes active on this edge
  input  logic       active,
  input  logic [5:0] element_count,
  input  logic [5:0] source_register,
  input  logic       writer_active,     // chain pointer
  input  logic       writer_queued,
  input  logic [5:0] writer_count,      // element count of the active or queued writer
  input  logic [3:0] writer_committed,
  input  logic [5:0] writer_produced,
  input  logic [3:0] collector_count,
  input  logic       grant,
  input  logic       drop,
  input  logic [5:0] drop_first,
  input  logic [3:0] drop_elements,
  input  logic       take,
  input  logic       single_write,
  input  logic       lose,
  input  logic       pop,
  output logic       want,
  output logic       bank,
  output logic [7:0] word,
  output logic [5:0] request_first,
  output logic [1:0] request_start,
  output logic [2:0] request_count,
  output logic [4:0] buffered,
  output logic       bypass_enable,
  output logic [5:0] next_index
);

  logic [5:0] fill_q;
  logic [4:0] buffered_q;
  logic       mode_q;
  logic       first_q;
  logic       mode_flag;
  logic       start_in_bypass;
  logic       in_bypass;
  logic [2:0] group;
  logic [5:0] remaining;
  logic [2:0] to_group_end;
  logic [2:0] count;
  logic [3:0] writer_groups;
  logic       permitted;
  logic [1:0] leaving;
  logic       fits;

  // MODE
  // The produced count is the active instance's, so a queued writer is not checked against it.
  assign start_in_bypass = writer_queued || (writer_active && writer_produced == '0);
  assign mode_flag = first_q ? start_in_bypass : mode_q;
  assign in_bypass = mode_flag && (writer_active || writer_queued) && fill_q < writer_count;

  // NEXT GROUP
  assign group = fill_q[4:2];
  assign remaining = element_count - fill_q;
  assign to_group_end = 3'd4 - {1'b0, fill_q[1:0]};
  assign count = (remaining < {3'd0, to_group_end}) ? remaining[2:0] : to_group_end;
  assign writer_groups = 4'((writer_count + 6'd3) >> 2);
  assign permitted = !(writer_active || writer_queued) || {1'b0, group} >= writer_groups
                     || (writer_active && {1'b0, group} < writer_committed);

  // FILL RULE
  assign leaving = collector_count > 4'd2 ? 2'd2 : collector_count[1:0];
  assign fits = ({1'b0, buffered_q} + {3'd0, count}) <= (6'(COLLECTOR_DEPTH) + {4'd0, leaving});
  assign want = active && !in_bypass && fill_q < element_count && permitted && fits && !drop;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      buffered_q <= '0;
      mode_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      first_q <= activate;
      mode_q <= in_bypass && !lose;
      buffered_q <= buffered_q + (grant ? {2'd0, count} : 5'd0) + {4'd0, single_write}
                    - {4'd0, pop} - (drop ? {1'b0, drop_elements} : 5'd0);
      if (activate) begin
        fill_q <= '0;
      end else if (drop) begin
        fill_q <= drop_first;
      end else if (grant) begin
        fill_q <= fill_q + {3'd0, count};
      end else if (take) begin
        fill_q <= fill_q + 6'd1;
      end
    end
  end

  // OUTPUTS
  assign bank = group[0];
  assign word = {source_register, group[2:1]};
  assign request_first = fill_q;
  assign request_start = fill_q[1:0];
  assign request_count = count;
  assign buffered = buffered_q;
  assign bypass_enable = active && in_bypass && writer_active && fill_q < element_count;
  assign next_index = fill_q;

endmodule
