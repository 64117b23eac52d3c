module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        stuck;
  int          stuck_bit;
  int          stuck_address;
  int          stuck_value;
  string       stuck_path;

  // one stuck cell in the instance named by +stuck_ram
  initial begin
    stuck = 1'b0;
    stuck_bit = 17;
    stuck_address = 'h5a;
    stuck_value = 1;
    if ($value$plusargs("stuck_ram=%s", stuck_path)) begin
      stuck = stuck_path == $sformatf("%m");
    end
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_value=%d", stuck_value));
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (stuck && addr_in == 8'(stuck_address)) begin
          memory[addr_in][stuck_bit] <= 1'(stuck_value);
        end
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
