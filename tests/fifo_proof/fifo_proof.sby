# Flag FIFO proof
#
# The proof is k-induction over 32 steps (smtbmc with Yices) of the eight
# properties together with the harness's induction lemmas, which make the
# properties inductive. Without the lemmas, ABC's PDR left two of the
# eight properties undecided after 9,000 s, and k-induction with z3 had
# not closed at depth 60 after 25 minutes. The reach task covers the cases
# that the properties speak of, so that an environment too narrow to reach
# them shows. The failing tasks use ABC's bit-level BMC, which finds the
# short traces in seconds.

[tasks]
induction prove
reach cover
margin_proof prove
release13 bmc release13_rtl
release13_edge bmc release13_rtl
first_form bmc
margin bmc

[options]
prove: mode prove
prove: depth 32
bmc: mode bmc
bmc: depth 120
cover: mode cover
cover: depth 72

[engines]
prove: smtbmc yices
cover: smtbmc yices
bmc: abc bmc3

[script]
release13_rtl: read_slang --top fifo_proof fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
induction: read_slang --top fifo_proof -D FIFO_RST_NEXT -D INDUCTION fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
margin_proof: read_slang --top fifo_proof -D FIFO_RST_NEXT -D INDUCTION -G MIN_LOW_EDGES=14 fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
reach: read_slang --top fifo_proof -D FIFO_RST_NEXT -D REACH fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
first_form: read_slang --top fifo_proof -D FIFO_RST_NEXT fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
margin: read_slang --top fifo_proof -D FIFO_RST_NEXT -G MIN_LOW_EDGES=12 fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
setundef -undriven -anyseq
prep -top fifo_proof

# Turn the gated clocks into enables, check that no flop is left on
# another clock, then put every flop on the step clock
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$dlatch %% w:step %co:+[CLK] %d
formalff -clk2ff

# Keep the task's assertions, and check that the proof has all of them
release13: chformal -assert -remove c:no_write_at_flush_edge
release13_edge: chformal -assert -remove c:* c:no_write_at_flush_edge %d
induction: select -assert-count 8 c:first_only_when_due c:first_before_second c:no_word_lost c:flushed_before_hold c:no_write_at_flush_edge c:no_write_in_reset c:write_when_free c:no_overflow
induction: select -assert-count 97 t:$check r:FLAVOR=assert %i
induction: select -assert-count 12 c:*sync_settled
margin_proof: select -assert-count 97 t:$check r:FLAVOR=assert %i
reach: select -assert-count 5 t:$check r:FLAVOR=cover %i
release13: select -assert-count 7 t:$check r:FLAVOR=assert %i
release13_edge: select -assert-count 1 c:no_write_at_flush_edge
first_form: select -assert-count 8 t:$check r:FLAVOR=assert %i
margin: select -assert-count 8 t:$check r:FLAVOR=assert %i

[files]
fea_pkg.sv $FIFO_RTL/fea_pkg.sv
flag_fifo.sv $FIFO_RTL/flag_fifo.sv
sync_bit.sv tests/fifo_proof/sync_bit.sv
reset_sync.sv tests/fifo_proof/reset_sync.sv
fifo_proof.sv tests/fifo_proof/fifo_proof.sv
