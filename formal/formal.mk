# Proofs on the RTL, outside CI

SBY ?= sby
WINDOW_PROOF = build/formal/window_order

# sby exits non-zero on a failed, undecided or timed-out proof, and the
# status file must read PASS as well, so that a run that stopped early
# never passes.
.PHONY: prove-window
prove-window:
	@mkdir -p $(dir $(WINDOW_PROOF))
	$(SBY) -f -d $(WINDOW_PROOF) formal/window_order.sby
	@grep -q '^PASS' $(WINDOW_PROOF)/status || { echo "window proof did not pass"; exit 1; }
