# Flag FIFO proof

.PHONY: fifo-proof fifo-proof-fails fifo-proof-margin

# Prove the FIFO of rtl/ across its resets, with the core clock running
# and with it stopped
fifo-proof:
	tests/fifo_proof/run.sh proof

# Show the proof rejecting release 1.3's FIFO on the flush edge, the first
# form of the fix, and a FIFO that never marks the word after a loss
fifo-proof-fails:
	tests/fifo_proof/run.sh fails

# Look for a failing trace with both resets' minimum low time cut to 12
# edges, to show how far the interface's 16 are from the edge
fifo-proof-margin:
	tests/fifo_proof/run.sh margin
