#!/bin/sh
# Four-state Icarus run of the RTL: no control output may be unknown after reset.
set -eu

out=build/xcheck
mkdir -p "$out"

# The clock gate is a kit cell, which Icarus has no model for under this name.
cat > "$out/icg_model.v" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

rtl=$(ls rtl/*.v)
iverilog -g2012 -o "$out/xcheck.vvp" -s pinios_cpr_xcheck_tb \
  tests/xcheck/pinios_cpr_xcheck_tb.v sim/fakeregfile_64x64.v "$out/icg_model.v" $rtl > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  echo "XCHECK FAIL the bench does not build"
  exit 1
}
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
