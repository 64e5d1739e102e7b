// Ready and response flops left without a reset
module bpu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [47:0] fetch_addr,
  input  logic [1:0]  fetch_slot_mask,
  output logic        fetch_resp_valid,
  input  logic        fetch_resp_ready,
  output logic [1:0]  fetch_resp_taken,
  output logic [1:0]  fetch_resp_low_conf,
  output logic [5:0]  fetch_resp_tag,
  input  logic        redirect_valid,
  output logic        redirect_ready,
  input  logic [5:0]  redirect_tag,
  input  logic [1:0]  redirect_slot_mask,
  input  logic [1:0]  redirect_taken,
  input  logic        retire_valid,
  output logic        retire_ready,
  input  logic [5:0]  retire_tag,
  input  logic [1:0]  retire_slot_mask,
  input  logic [1:0]  retire_taken,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic ready_q;
  logic response_q;
  logic error_q;

  // Hold their power-up value through both resets
  always_ff @(posedge clk) begin
    ready_q    <= ready_q;
    response_q <= response_q & fetch_resp_ready;
  end

  always_ff @(posedge hclk) begin
    error_q <= error_q | (ahb_hsel & ahb_hwrite);
  end

  assign fetch_ready         = ready_q;
  assign fetch_resp_valid    = response_q;
  assign fetch_resp_taken    = '0;
  assign fetch_resp_low_conf = '0;
  assign fetch_resp_tag      = '0;
  assign redirect_ready      = rst_n;
  assign retire_ready        = rst_n;
  assign ahb_hrdata          = '0;
  assign ahb_hreadyout       = 1'b1;
  assign ahb_hresp           = error_q;
  assign scan_out            = '0;

endmodule
