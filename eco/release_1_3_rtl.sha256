b41ea4c4e477557eaa9c8ce012cf396b7b68c16515064e3679c1cc43831d4035  rtl/dentil_apb_regs.sv
8434d82b94fb8b32ce6e782bba7ed974025c16a8636b6a41e89f1f4a222a2026  rtl/dentil_array_control.sv
6025f5699d37bb14ab91013c4f04082378306cb4a9956a4a50bd6b1dd6be14da  rtl/dentil_bist_pkg.sv
31f64b45d0d81ac4a8340ad87709409e70fd92d5364878c20a9b160f8936cf72  rtl/dentil_bist_sequencer.sv
eb5a24946b870d19748f51c321c74df67199a1071ed40b092876270670ed2f65  rtl/dentil_cgra.sv
da67d7697d7cb184ad8a0c117882cdf201b038f52b37d26b26e77968ebb6f769  rtl/dentil_clock_gate.sv
eabb02ae1caa9d8adaf94f1791a29723bcd9aeabb46c217504f528d7c6bbef17  rtl/dentil_config_loader.sv
ce1252471b0ecf7a52999cf03ba3fe58e2e5f61754ef138b4d122c173ff25e65  rtl/dentil_core_regs.sv
c01ae96e68f57a462450c1abd0bb526f00453891c79603a387b48936450f4980  rtl/dentil_pe.sv
d87a9192ba63dfe8f48bbee77ca8981f984ccf1a15fd26f3b895d383cb28cd54  rtl/dentil_pe_alu.sv
5f67327dc20212a1443ed03bc2054a6801033cd4bc4177f91f3f5d62d79151c0  rtl/dentil_pkg.sv
b6d8df9a1b80a388bb3be8ae3bd63ad5cbd7a5935cf33cde68ec18c2e5dd8929  rtl/dentil_remap_table.sv
17c0dc985d23be366f8f96db702220058f44777eed1604f86d74ced07f93cca3  rtl/dentil_reset_sync.sv
31823af122ad2a5de8523a407e4c50d0b44de800e8179f0f1f1f80a0e9604469  rtl/dentil_row_collector.sv
aa9c7ec138995e18a22d3d08d134b63b71f739cd3002cf2698f89ff7a814f81a  rtl/dentil_row_feeder.sv
9ea3dc9da8c7f0ea31b8482e4a181a74f8c0846a2d004a1268f9def84c8af760  rtl/dentil_sram_1p.sv
b146e8774a37e2cdc263afc82b193441fbf6e6ae83a95c64510acc1ecf6fcdcb  rtl/dentil_sram_2p.sv
26bf962ed9fc4df9e41b31ce4fee97128baffc496c6b3d3b38932b2308b0b4db  rtl/dentil_stream_in.sv
fda153bb6e3ed0497b0b4124b666e4250bb76bde8f9d2a961fd51a2dd4802cf7  rtl/dentil_stream_out.sv
06a5eb3d08c965dd8533f4be77853a80abed546989f8eca4b74c3e3df1814e23  rtl/dentil_strip_stage.sv
77c59ff931c23a39e5385d57b5bb5107ce9a9a8b6ddca88c5d71ec9e2c1d4886  rtl/dentil_sync2.sv
31e0e097a9cfcfe7863e07fe261bf042ae23076ce074b34a778ea01f2d2fcd66  rtl/dentil_tile.sv
