// ============================================================================
// bpu_checkpoint.sv
// Sum vector checkpoints, one entry per tag
// ============================================================================

module bpu_checkpoint #(
  parameter int HISTORY = 35
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  input  logic                        write,
  input  logic [5:0]                  write_tag,
  input  logic [HISTORY:1][1:0][11:0] vector,

  input  logic                        read,
  input  logic [5:0]                  read_tag,
  output logic [HISTORY:1][1:0][11:0] restored
);

  localparam int QUARTER = (HISTORY + 3) / 4;

  // --------------------------------------------------------------------------
  // Port control
  // --------------------------------------------------------------------------

  logic       enable;
  logic       write_enable;
  logic [5:0] address;

  // A block in F3 during a repair read is always flushed, so the read wins
  assign enable       = write | read;
  assign write_enable = write & ~read;
  assign address      = read ? read_tag : write_tag;

  // --------------------------------------------------------------------------
  // Read data register gate
  // --------------------------------------------------------------------------

  logic read_done;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
    end
    else begin
      read_done <= read;
    end
  end

  bpu_clock_gate data_gate (
    .clk         (clk),
    .enable      (read_done | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // --------------------------------------------------------------------------
  // Quarters
  // --------------------------------------------------------------------------

  // Quarter j holds distances j * QUARTER + 1 onwards, slot 0 in the low
  // 12 bits of each 24-bit field
  for (genvar j = 0; j < 4; j++) begin : quarter
    localparam int FIRST = j * QUARTER + 1;
    localparam int COUNT = (HISTORY - j * QUARTER < QUARTER) ? HISTORY - j * QUARTER : QUARTER;

    logic [255:0]         write_data;
    logic [255:0]         read_data;
    logic [COUNT*24-1:0]  data_q;

    assign write_data[255:COUNT*24] = '0;

    for (genvar i = 0; i < COUNT; i++) begin : field
      assign write_data[24 * i +: 24] = vector[FIRST + i];
      assign restored[FIRST + i]      = data_q[24 * i +: 24];
    end

    bpu_ckpt_ram ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_enable),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    always_ff @(posedge data_clk) begin
      data_q <= read_data[COUNT*24-1:0];
    end
  end

endmodule
