// Configuration SRAM macro with a check of every write at its pins

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  logic [63:0] memory [256];
  logic [63:0] dout;
  int          ram;

  assign A_DOUT = dout;

  // The instance path names the wrapper, u_config_ram_0 or u_config_ram_1.
  function automatic int ram_index(string path);
    for (int i = 0; i + 14 <= path.len(); i++) begin
      if (path.substr(i, i + 13) == "u_config_ram_0") return 0;
      if (path.substr(i, i + 13) == "u_config_ram_1") return 1;
    end
    return -1;
  endfunction

  initial begin
    ram = ram_index($sformatf("%m"));
    if (ram < 0) begin
      $display("FAULT configuration SRAM model at %m: no u_config_ram_0 or u_config_ram_1 in its path");
      $error("unplaced configuration SRAM model");
    end
    config_write_pkg::ram_models++;
    dout = 'x;
  end

  // A write that may happen must be whole: address, data and mask known, and exactly the word
  // and address that the bench expects next. An unknown enable with that word leaves the
  // addressed word old or new, which the rule allows.
  always @(posedge A_CLK) if (config_write_pkg::checking) begin
    if (A_BIST_EN !== 1'b0) begin
      config_write_pkg::fault($sformatf("u_config_ram_%0d BIST enable %b", ram, A_BIST_EN));
    end

    if (A_MEN !== 1'b0 && A_WEN !== 1'b0) begin
      if ($isunknown({A_ADDR, A_DIN, A_BM})) begin
        config_write_pkg::fault($sformatf("u_config_ram_%0d torn write: enable %b, write %b, address %h, data %h, mask %h",
                                          ram, A_MEN, A_WEN, A_ADDR, A_DIN, A_BM));
      end else if (!config_write_pkg::write_expected || config_write_pkg::expected_ram != ram
                   || A_ADDR != config_write_pkg::expected_address || A_DIN != config_write_pkg::expected_data
                   || A_BM != {64{1'b1}}) begin
        config_write_pkg::fault($sformatf("u_config_ram_%0d unexpected write: enable %b, write %b, address %h, data %h, mask %h",
                                          ram, A_MEN, A_WEN, A_ADDR, A_DIN, A_BM));
      end else if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
        memory[A_ADDR] = A_DIN;
        config_write_pkg::write_expected = 1'b0;
        config_write_pkg::writes_seen++;
        config_write_pkg::last_write_time = $realtime;
      end
      dout <= 'x;
    end else if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      if (config_write_pkg::reads_seen == 0) begin
        config_write_pkg::first_read_time = $realtime;
      end
      config_write_pkg::reads_seen++;
      dout <= $isunknown(A_ADDR) ? 'x : memory[A_ADDR];
    end else if (A_MEN !== 1'b0) begin
      dout <= 'x;
    end
  end

endmodule
