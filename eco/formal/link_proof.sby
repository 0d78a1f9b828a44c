[tasks]
arm
record
last_row
start_row
cover

[options]
~cover: mode prove
~cover: depth 20
cover: mode cover
cover: depth 100
multiclock on
timeout 540

[engines]
~cover: smtbmc yices
~cover: abc pdr
cover: smtbmc yices

[script]
# Read the link and cut the units around it
# The units outside the link are read as black boxes and their outputs become
# free inputs. The clock gate cell is replaced by its latch model.
read_verilog sg13g2_slgcp_1.v
read_verilog -lib rtl/page_buffer.v rtl/sram_1p_512x64.v rtl/sram_2p_512x32.v
arm: read_slang -f link.f -G CHECK_RECORD=0 -G CHECK_LAST_ROW=0 -G CHECK_START_ROW=0
record: read_slang -f link.f -G CHECK_ARM=0 -G CHECK_LAST_ROW=0 -G CHECK_START_ROW=0
last_row: read_slang -f link.f -G CHECK_ARM=0 -G CHECK_RECORD=0 -G CHECK_START_ROW=0
start_row: read_slang -f link.f -G CHECK_ARM=0 -G CHECK_RECORD=0 -G CHECK_LAST_ROW=0
cover: read_slang -f link.f
cutpoint -blackbox
hierarchy -top link_proof
proc
flatten

# Clock the harness flops from the global clock
formalff -clk2ff w:global_clock %co:+[CLK]
setattr -unset replaced_by_gclk w:global_clock

# Free the settle counter
# The first die check after a core reset waits 63 cycles, which would put the
# first LAST_ROW update beyond the reach of the cover task.
cutpoint w:u_fsa.u_stripe_seq.settle_count
prep -top link_proof

[file link.f]
link_proof.sv
rtl/fsa.v
rtl/configuration.v
rtl/stripe_seq.v
rtl/clock_gate.v
rtl/reset_*.v
rtl/ingest.v
rtl/fill.v
rtl/parity.v
rtl/drain.v
rtl/bch_encoder.v
rtl/channel_out.v
rtl/afifo.v
rtl/sync_bit.v
--top link_proof
--blackboxed-module ingest
--blackboxed-module fill
--blackboxed-module parity
--blackboxed-module drain
--blackboxed-module bch_encoder
--blackboxed-module channel_out

[files]
rtl ${LINK_RTL}
link_proof.sv
sg13g2_slgcp_1.v ../../tests/scan/sg13g2_slgcp_1.v
