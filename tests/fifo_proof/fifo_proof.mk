# Flag FIFO proof

.PHONY: fifo-proof fifo-proof-fails fifo-proof-margin

# Prove the flush edge copy of the FIFO across its resets
fifo-proof: build/eco/flush_edge/design.json
	tests/fifo_proof/run.sh proof

# Show the proof rejecting release 1.3's FIFO on the flush edge, and the
# first form of the fix
fifo-proof-fails: build/eco/flush_edge/design.json
	tests/fifo_proof/run.sh fails

# Look for a failing trace with both resets' minimum low time cut to 12
# edges, to show how far the interface's 16 are from the edge
fifo-proof-margin: build/eco/flush_edge/design.json
	tests/fifo_proof/run.sh margin
