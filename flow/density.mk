# METAL DENSITY
# The block carries no fill, so the figures are for the chip's fill and give no
# verdict. Another stream can be measured with DENSITY_GDS=path.
DENSITY_GDS ?= $(BUILD)/6_final.gds
DENSITY_REPORT ?= $(REPORTS)/6_metal_density.txt

.PHONY: metal_density
metal_density: $(DENSITY_GDS)
	@mkdir -p $(dir $(DENSITY_REPORT))
	$(PYTHON) flow/metal_density.py $< --top $(DESIGN) >$(DENSITY_REPORT) 2>&1; \
	  status=$$?; cat $(DENSITY_REPORT); exit $$status
