// SRAM macro model, 256 words of 64 bits

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Read the old word and write the new one
  // An unknown enable or address spoils every word, so that a four-state run shows it.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
    if (ce_in !== 1'b0 && we_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
