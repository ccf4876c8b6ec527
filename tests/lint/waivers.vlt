`verilator_config

// Kit cells and SRAM
// The stubs carry only the pins, so their inputs are never read.
lint_off -rule UNUSEDSIGNAL -file "*tests/lint/cells/*"
// The cell outputs are driven inside the kit's cells, which lint does not see.
lint_off -rule UNDRIVEN -file "*tests/lint/cells/*"

// Scan
// The flops are swapped for scan flops after the floorplan and the chains are stitched by
// location in the layout, so the RTL leaves scan_in unread and ties scan_out low.
lint_off -rule UNUSEDSIGNAL -file "*rtl/bch_decoder.sv" -match "Signal is not used: 'scan_in'"

// AHB-Lite inputs
// Only word transfers are served, so the byte address is ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/bch_regs.sv" -match "Bits of signal are not used: 'haddr'[1:0]"
// NONSEQ and SEQ start a transfer alike, so only htrans[1] is decoded.
lint_off -rule UNUSEDSIGNAL -file "*rtl/bch_regs.sv" -match "Bits of signal are not used: 'htrans'[0]"
// No register holds a bit above 4, and a write to a counter clears it whatever the data.
lint_off -rule UNUSEDSIGNAL -file "*rtl/bch_regs.sv" -match "Bits of signal are not used: 'hwdata'[31:5]"

// Package
// The number of release beats in a sector is read by the testbench only.
lint_off -rule UNUSEDPARAM -file "*rtl/bch_pkg.sv" -match "Parameter is not used: 'SECTOR_WORDS'"

// Fabric reset read as data
// hreadyout runs on the raw hresetn and holds a data phase until the synchronized reset has
// been released for a cycle. That reset falls only while hreadyout is itself in reset and rises
// on hclk, so the flop samples a timed edge.
lint_off -rule SYNCASYNCNET -file "*rtl/bch_decoder.sv" -match "Signal flopped as both synchronous and async: 'bch_decoder.fabric_rst_n'"
