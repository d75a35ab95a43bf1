# Function checks, early constraint checks and the CI entry point

SIGNOFF := signoff
SIGNOFF_CORES ?= 6

.PHONY: test model-test function early-lane early-top

# The README's test command
test: model-test function ci-lane early-lane early-top

model-test:
	$(PYTHON) model/test_enc_model.py

# Bench, coverage and mutants on the RTL; the lane is tested where it stands
function:
	$(SIGNOFF) run signoff/enc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/enc_top.function
	$(SIGNOFF) run signoff/enc_lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/enc_lane.function

# Constraints and taps of each level before routing
early-lane: build/enc_lane/3_place.odb
	$(SIGNOFF) run signoff/enc_lane.toml --early build/enc_lane/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/enc_lane.early

early-top: build/enc_top/1_synth.v
	$(SIGNOFF) run signoff/enc_top.toml --early build/enc_top/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/enc_top.early
