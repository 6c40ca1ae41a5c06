# Noise margins, holding resistances and noise rejection curves of the cells, from ngspice on the PDK's transistor models

NOISE_BUILD = build/noise_cells
NOISE_JOBS ?= 3
NOISE_PYTHON ?= python3

.PHONY: noise-cells noise-curves noise-cells-bad noise-curves-bad

# Each run folder gets a copy of the kit's ngspice set-up, which finds the models through PDK.
noise-cells:
	@mkdir -p $(NOISE_BUILD)
	PDK=ihp-sg13g2 $(NOISE_PYTHON) scripts/noise_cells.py -j $(NOISE_JOBS) --build $(NOISE_BUILD) \
	  2>&1 | tee $(NOISE_BUILD)/noise_cells.log; exit $${PIPESTATUS[0]}

# Curves alone, on the margins already in noise/margins.csv
noise-curves:
	@mkdir -p $(NOISE_BUILD)
	PDK=ihp-sg13g2 $(NOISE_PYTHON) scripts/noise_cells.py -j $(NOISE_JOBS) --build $(NOISE_BUILD) --part curves \
	  2>&1 | tee $(NOISE_BUILD)/noise_curves.log; exit $${PIPESTATUS[0]}

# A cell that the kit lacks must stop the generator before it writes a deck
noise-cells-bad:
	@mkdir -p $(NOISE_BUILD)/bad
	@printf 'sg13g2_inv_1\nsg13g2_inv_3\n' > $(NOISE_BUILD)/bad/cells.txt
	@if PDK=ihp-sg13g2 $(NOISE_PYTHON) scripts/noise_cells.py -j $(NOISE_JOBS) --cells $(NOISE_BUILD)/bad/cells.txt \
	    --decks $(NOISE_BUILD)/bad/decks --results $(NOISE_BUILD)/bad --build $(NOISE_BUILD)/bad \
	    > $(NOISE_BUILD)/bad/noise_cells.log 2>&1; then \
	  echo "FAIL the generator passed a cell list with sg13g2_inv_3"; exit 1; fi
	@cat $(NOISE_BUILD)/bad/noise_cells.log
	@grep -q 'FAIL sg13g2_inv_3 is neither in the kit' $(NOISE_BUILD)/bad/noise_cells.log || \
	  { echo "FAIL the generator failed for another reason"; exit 1; }
	@test ! -e $(NOISE_BUILD)/bad/decks || { echo "FAIL decks were written before the cell list was checked"; exit 1; }

# Widths out of order would let a glitch take the curve at a narrower width, so they must stop the generator
noise-curves-bad:
	@rm -rf $(NOISE_BUILD)/bad_widths
	@mkdir -p $(NOISE_BUILD)/bad_widths
	@if PDK=ihp-sg13g2 $(NOISE_PYTHON) scripts/noise_cells.py -j $(NOISE_JOBS) --widths 25,50,200,100,400,800 \
	    --decks $(NOISE_BUILD)/bad_widths/decks --results $(NOISE_BUILD)/bad_widths --build $(NOISE_BUILD)/bad_widths \
	    > $(NOISE_BUILD)/bad_widths/noise_cells.log 2>&1; then \
	  echo "FAIL the generator passed the widths 25,50,200,100,400,800"; exit 1; fi
	@cat $(NOISE_BUILD)/bad_widths/noise_cells.log
	@grep -q "FAIL widths '25,50,200,100,400,800' are not increasing" $(NOISE_BUILD)/bad_widths/noise_cells.log || \
	  { echo "FAIL the generator failed for another reason"; exit 1; }
	@test ! -e $(NOISE_BUILD)/bad_widths/decks || { echo "FAIL decks were written before the widths were checked"; exit 1; }
