# Proof of the grade's two-cycle bank read

G32_PROOF_DIR = $(G32_DIR)/proof
G32_PROOF = $(PYTHON3) formal/run_proof.py

# Each bad input and the property that it breaks
G32_PROOF_FAULTS = grade32_read_then_write:P1 grade32_capture_early:P2

.PHONY: grade32-proof grade32-proof-bad

grade32-proof: grade32-src
	$(G32_PROOF) --rtl $(G32_SOURCE_DIR)/rtl --work $(G32_PROOF_DIR)/grade32 --expect pass

# Run the same proof on a patched copy of the grade's sources per bad input,
# and report every input before stopping on a miss
grade32-proof-bad: grade32-src
	@missed=""; \
	for fault in $(G32_PROOF_FAULTS); do \
	    name=$${fault%%:*}; property=$${fault##*:}; copy=$(G32_PROOF_DIR)/$$name; \
	    echo "grade32-proof-bad: $$name must fail $$property"; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(G32_SOURCE_DIR) $$copy/src && \
	    patch -p1 -d $$copy/src --batch --forward --fuzz=0 --no-backup-if-mismatch < tests/faults/$$name.patch && \
	    $(G32_PROOF) --rtl $$copy/src/rtl --work $$copy/proof --expect $$property || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "grade32-proof-bad: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "grade32-proof-bad: PASS, every bad input fails the proof on its property"
