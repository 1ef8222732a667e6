# Flag FIFO proof
#
# Each proof task keeps a few assertions, so that the tasks run side by
# side. The engine is ABC's PDR, because it needs no hand-written
# invariant, after signal correspondence and a rewrite (scorr, dc2) that
# merge equal registers and logic. Plain PDR left flushed_before_hold
# undecided after two hours, and with scorr and dc2 ahead of it the proof
# took 6,607 s. k-induction with smtbmc and z3 had not closed its
# induction step at depth 60 after 25 minutes. PDR's CTG option
# (pdr -n -c) is left off, because in this build it proved
# no_write_at_flush_edge on release 1.3's FIFO, which BMC refutes at
# step 57. The failing tasks use ABC's bit-level BMC, which finds the
# short traces in seconds.

[tasks]
flush prove patched
lost prove patched
order prove patched
due prove patched
edge prove patched
free prove patched
full prove patched
release13 bmc release13_rtl
release13_edge bmc release13_rtl
first_form bmc patched
margin bmc

[options]
prove: mode prove
bmc: mode bmc
bmc: depth 120

[engines]
prove: abc scorr; dc2; pdr
bmc: abc bmc3

[script]
release13_rtl: read_slang --top fifo_proof fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
patched: read_slang --top fifo_proof -D FIFO_RST_NEXT fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
margin: read_slang --top fifo_proof -D FIFO_RST_NEXT -G MIN_LOW_EDGES=12 fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
setundef -undriven -anyseq
prep -top fifo_proof

# Turn the gated clocks into enables, check that no flop is left on
# another clock, then put every flop on the step clock
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$dlatch %% w:step %co:+[CLK] %d
formalff -clk2ff

# Keep the task's assertions
flush: chformal -assert -remove c:* c:flushed_before_hold %d
lost: chformal -assert -remove c:* c:no_word_lost %d
order: chformal -assert -remove c:* c:first_before_second %d
due: chformal -assert -remove c:* c:first_only_when_due %d
edge: chformal -assert -remove c:* c:no_write_at_flush_edge c:no_write_in_reset %u %d
free: chformal -assert -remove c:* c:write_when_free %d
full: chformal -assert -remove c:* c:no_overflow %d
release13: chformal -assert -remove c:no_write_at_flush_edge
release13_edge: chformal -assert -remove c:* c:no_write_at_flush_edge %d
flush: select -assert-count 1 c:flushed_before_hold
lost: select -assert-count 1 c:no_word_lost
order: select -assert-count 1 c:first_before_second
due: select -assert-count 1 c:first_only_when_due
edge: select -assert-count 2 c:no_write_at_flush_edge c:no_write_in_reset
free: select -assert-count 1 c:write_when_free
full: select -assert-count 1 c:no_overflow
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
