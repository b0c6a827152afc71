// Output stage: four channels a cycle towards the serializers
module mbf_output
  import mbf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      phase,
  input  logic [CH_PER_SLOT*SUM_W-1:0]    slot_channels,
  output logic [CH_PER_SLOT*SUM_W-1:0]    ch_data,
  output logic                            ch_frame
);

  localparam int SLOT_W = CH_PER_SLOT * SUM_W;

  logic [SLOT_W-1:0] data_q;
  logic              frame_q;

  // slot j leaves in the cycle after phase j, channel 4j in the low lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      frame_q <= 1'b0;
    end else begin
      data_q <= slot_channels;
      frame_q <= phase == 3'd0;
    end
  end

  assign ch_data = data_q;
  assign ch_frame = frame_q;

endmodule
