# Flag FIFO proof
#
# Two proofs by k-induction over 32 steps (smtbmc with Yices), each of its
# properties together with the harness's induction lemmas, which make the
# properties inductive. The first keeps the core clock running and proves
# all ten properties. Only a stopped core clock fills the FIFO, so the
# second lets it stop and proves the eight properties that still hold with
# a full FIFO, the loss marks among them. Without the lemmas, ABC's PDR
# left two of the first eight properties undecided after 9,000 s, and
# k-induction with z3 had not closed at depth 60 after 25 minutes. The
# reach tasks cover the cases that the properties speak of, so that an
# environment too narrow to reach them shows. The failing tasks use ABC's
# bit-level BMC, which finds the short traces in seconds. The trace of a
# missing loss mark must first fill the FIFO, over 100 steps, and smtbmc
# finds it sooner in the narrowed search with the loss properties alone.

[tasks]
induction prove
stop_induction prove
reach cover
stop_reach cover
margin_proof prove
release13 bmc release13_rtl
release13_edge bmc release13_rtl
first_form bmc
no_loss_mark
margin bmc

[options]
prove: mode prove
prove: depth 32
bmc: mode bmc
bmc: depth 120
no_loss_mark: mode bmc
no_loss_mark: depth 112
cover: mode cover
reach: depth 72
stop_reach: depth 112

[engines]
prove: smtbmc yices
cover: smtbmc yices
no_loss_mark: smtbmc yices
bmc: abc bmc3

[script]
release13_rtl: read_slang --top fifo_proof fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
induction: read_slang --top fifo_proof -D FIFO_RST_NEXT -D INDUCTION fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
stop_induction: read_slang --top fifo_proof -D FIFO_RST_NEXT -D CORE_STOP -D INDUCTION fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
margin_proof: read_slang --top fifo_proof -D FIFO_RST_NEXT -D INDUCTION -G MIN_LOW_EDGES=14 fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
reach: read_slang --top fifo_proof -D FIFO_RST_NEXT -D REACH fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
stop_reach: read_slang --top fifo_proof -D FIFO_RST_NEXT -D CORE_STOP -D NARROW -D REACH fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
first_form: read_slang --top fifo_proof -D FIFO_RST_NEXT fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
no_loss_mark: read_slang --top fifo_proof -D FIFO_RST_NEXT -D CORE_STOP -D NARROW fea_pkg.sv flag_fifo.sv sync_bit.sv reset_sync.sv fifo_proof.sv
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
no_loss_mark: chformal -assert -remove c:* c:break_only_after_loss c:break_after_loss %u %d
induction: select -assert-count 10 c:first_only_when_due c:first_before_second c:no_word_lost c:flushed_before_hold c:no_write_at_flush_edge c:no_write_in_reset c:write_when_free c:no_overflow c:break_only_after_loss c:break_after_loss
induction: select -assert-count 102 t:$check r:FLAVOR=assert %i
induction: select -assert-count 12 c:*sync_settled
stop_induction: select -assert-count 8 c:first_only_when_due c:first_before_second c:no_word_lost c:flushed_before_hold c:no_write_at_flush_edge c:no_write_in_reset c:break_only_after_loss c:break_after_loss
stop_induction: select -assert-count 111 t:$check r:FLAVOR=assert %i
stop_induction: select -assert-count 12 c:*sync_settled
margin_proof: select -assert-count 102 t:$check r:FLAVOR=assert %i
reach: select -assert-count 5 t:$check r:FLAVOR=cover %i
stop_reach: select -assert-count 3 t:$check r:FLAVOR=cover %i
release13: select -assert-count 9 t:$check r:FLAVOR=assert %i
release13_edge: select -assert-count 1 c:no_write_at_flush_edge
first_form: select -assert-count 10 t:$check r:FLAVOR=assert %i
no_loss_mark: select -assert-count 2 t:$check r:FLAVOR=assert %i
margin: select -assert-count 10 t:$check r:FLAVOR=assert %i

[files]
fea_pkg.sv $FIFO_RTL/fea_pkg.sv
flag_fifo.sv $FIFO_RTL/flag_fifo.sv
sync_bit.sv tests/fifo_proof/sync_bit.sv
reset_sync.sv tests/fifo_proof/reset_sync.sv
fifo_proof.sv tests/fifo_proof/fifo_proof.sv
