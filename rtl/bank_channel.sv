// ============================================================================
// bank_channel.sv
// One store row: both sets' banks and their registers
// ============================================================================

module bank_channel (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        read_valid,
  input  logic        read_set,
  input  logic [7:0]  read_word,

  input  logic        write_valid,
  input  logic        write_set,
  input  logic [7:0]  write_word,
  input  logic [63:0] write_data,

  output logic [63:0] row_data
);

  logic [1:0]       access;
  logic [1:0]       write;
  logic [1:0][63:0] bank_data;
  logic [63:0]      stored_data;
  logic             capture_valid;
  logic             capture_set;
  logic             data_clk;
  logic             capture_clk;
  logic             row_clk;

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & write_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    stored_data <= write_data;

  // --------------------------------------------------------------------------
  // Access stage and bank of each set
  // --------------------------------------------------------------------------

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic       reading;
    logic       writing;
    logic [7:0] address;
    logic       access_clk;
    logic       bank_clk;

    assign reading = read_valid & (read_set == 1'(set));
    assign writing = write_valid & (write_set == 1'(set));

    clock_gate u_access_gate (
      .clk         (clk),
      .enable      (advance & (reading | writing | access[set]) | rst),
      .test_enable (scan_en),
      .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk)
      if (rst) begin
        access[set] <= 1'b0;
        write[set]  <= 1'b0;
      end else begin
        access[set] <= reading | writing;
        write[set]  <= writing;
      end

    always_ff @(posedge access_clk)
      address <= reading ? read_word : write_word;

    // The bank sees an edge only when its access moves on, so a stalled
    // read keeps rd_out until the read register takes it.
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (advance & access[set] | rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    sram_256x64 u_bank (
      .clk        (bank_clk),
      .scan_en    (scan_en),
      .enable     (access[set]),
      .write      (write[set]),
      .address    (address),
      .write_data (stored_data),
      .read_data  (bank_data[set])
    );
  end

  // --------------------------------------------------------------------------
  // Set select and read register
  // --------------------------------------------------------------------------

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (advance & (access[0] | access[1] | capture_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk)
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= access[0] & ~write[0] | access[1] & ~write[1];

  always_ff @(posedge capture_clk)
    capture_set <= access[1] & ~write[1];

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (advance & capture_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk)
    row_data <= bank_data[capture_set];

endmodule
