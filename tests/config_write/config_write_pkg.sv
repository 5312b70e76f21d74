// State shared by the configuration write bench and its cell and SRAM models
package config_write_pkg;

  // clear window of the reset flops, one core period
  realtime clear_window = 6.45;
  int unsigned windows_opened;

  // The pins are unknown after power-up, and the check starts once the first reset has settled.
  bit          checking;

  // the one write that the configuration SRAMs may take next
  bit          write_expected;
  int          expected_ram;
  logic [7:0]  expected_address;
  logic [63:0] expected_data;
  realtime     last_write_time;
  int unsigned writes_seen;

  // first read of a load
  realtime     first_read_time;
  int unsigned reads_seen;

  // faults of the current reset placement
  string       placement = "power-up";
  int unsigned placement_faults;
  int unsigned ram_models;

  function automatic void fault(string message);
    placement_faults++;
    if (placement_faults <= 3) begin
      $display("FAULT %s at %0.3f ns: %s", placement, $realtime, message);
    end
  endfunction

endpackage
