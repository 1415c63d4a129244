# flat timing of nlc_top with all eight tiles, its negative test and the flat slew
FLAT_INPUTS := $(BUILD)/nlc_top/6_final.v $(BUILD)/nlc_top/6_final.spef \
	$(BUILD)/nlc_tile/6_final.v $(BUILD)/nlc_tile/6_final.spef

.PHONY: flat-timing flat-timing-negative flat-slew

flat-timing: $(FLAT_INPUTS)
	mkdir -p $(BUILD)/flat
	BUILD=$(BUILD) scripts/flat_timing/run.sh | tee $(BUILD)/flat/summary.txt

flat-timing-negative: $(FLAT_INPUTS)
	BUILD=$(BUILD) scripts/flat_timing/negative.sh

# judged on the results of the last flat-timing run
flat-slew:
	BUILD=$(BUILD) scripts/flat_timing/slew.sh
