# Spare cells of the compact layout, held to compact/spare_cells.txt on its final DEF. The Makefile
# includes this file.

SPARE_DEF ?= $(BUILD)/compact/flow/final/final.def
SPARE_LIST ?= compact/spare_cells.txt
SPARE_CHECKS ?= $(BUILD)/compact/checks
# the record of a metal-only change, whose used spare pins are held to the design instead
SPARE_USED ?=
SPARE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARE_FAULT = $(SPARE_CHECKS)/spares_fault

.PHONY: check-spares check-spares-fault

# $(1) DEF, $(2) folder, $(3) spare list if not $(SPARE_LIST)
run_spare_check = rm -f $(2)/result.txt; mkdir -p $(2) && \
	python3 scripts/check_spares.py --def $(1) --lef-dir $(SPARE_LEF_DIR) --spares $(or $(3),$(SPARE_LIST)) $(if $(SPARE_USED),--used $(SPARE_USED)) \
		--result $(2)/result.txt; \
	status=$$?; test -s $(2)/result.txt || { echo "FAIL no result in $(2)"; status=1; }; test $$status = 0

check-spares: | $(SPARE_DEF)
	@$(call run_spare_check,$(SPARE_DEF),$(SPARE_CHECKS)/spares)

# The bad copy $(1) must fail the check, with exactly one FAIL line, which matches $(2).
define expect_spare_fault
if ( $(call run_spare_check,$(SPARE_FAULT)/$(1).def,$(SPARE_FAULT)/$(1),$(3)) ); then \
	echo "check-spares-fault: the $(1) copy passed"; exit 1; fi; \
test "$$(grep -c '^FAIL' $(SPARE_FAULT)/$(1)/result.txt)" = 1 && grep -q "$(2)" $(SPARE_FAULT)/$(1)/result.txt || \
	{ echo "check-spares-fault: the $(1) copy did not fail on its own target alone"; exit 1; }
endef

# Three bad copies of the DEF: an input of one spare NAND moved from its tie net to a functional net,
# one whole set removed, and one spare inverter output joined to that functional net. The set is the
# first in COMPONENTS, and the functional net is the first one with a plain name and no port.
spare_set = $$(cat $(SPARE_FAULT)/set)
spare_net = $$(cat $(SPARE_FAULT)/net)

check-spares-fault: | $(SPARE_DEF)
	@rm -rf $(SPARE_FAULT) && mkdir -p $(SPARE_FAULT)
	@awk '/^COMPONENTS /, /^END COMPONENTS/ { if ($$1 == "-" && $$2 ~ /^spare_[0-9]+_[0-9]+_[a-z]/) \
		{ sub(/_[a-z].*$$/, "", $$2); print $$2; exit } }' $(SPARE_DEF) > $(SPARE_FAULT)/set
	@awk '/^NETS / { nets = 1; next } nets && $$1 == "-" && $$2 ~ /^[A-Za-z0-9_]+$$/ && $$3 == "(" && !/spare_|\( PIN / \
		{ print $$2; exit }' $(SPARE_DEF) > $(SPARE_FAULT)/net
	@test -s $(SPARE_FAULT)/set && test -s $(SPARE_FAULT)/net || { echo "check-spares-fault: no spare set or functional net"; exit 1; }
	@echo "check-spares-fault: set $(spare_set), functional net $(spare_net)"
	@( $(call run_spare_check,$(SPARE_DEF),$(SPARE_FAULT)/base) ) > /dev/null || \
		{ echo "check-spares-fault: the DEF itself fails, see $(SPARE_FAULT)/base/result.txt"; exit 1; }

	@sed -e "/^NETS /,/^END NETS/{s/ ( $(spare_set)_nand2_0 A )//;s/^\(\s*- $(spare_net) \)/\1( $(spare_set)_nand2_0 A ) /}" \
		$(SPARE_DEF) > $(SPARE_FAULT)/input.def
	@test "$$(grep -c "^\s*- $(spare_net) ( $(spare_set)_nand2_0 A ) " $(SPARE_FAULT)/input.def)" = 1 && \
		test "$$(grep -c "( $(spare_set)_nand2_0 A )" $(SPARE_FAULT)/input.def)" = 1
	@$(call expect_spare_fault,input,^FAIL inputs_tied .* $(spare_set)_nand2_0/A on net $(spare_net)[^A-Za-z0-9_])

	@total=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;$$/\1/p' $(SPARE_DEF)) && \
		removed=$$(sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(SPARE_DEF) | grep -c "^\s*- $(spare_set)_[a-z]") && \
		sed -e "/^COMPONENTS /,/^END COMPONENTS/{/^\s*- $(spare_set)_[a-z][a-z0-9_]* /d;s/^COMPONENTS [0-9]* ;/COMPONENTS $$((total - removed)) ;/}" \
			-e "s/ ( $(spare_set)_[a-z][a-z0-9_]* [A-Za-z0-9]* )//g" $(SPARE_DEF) > $(SPARE_FAULT)/set_removed.def
	@! grep -q "( $(spare_set)_[a-z]\|^\s*- $(spare_set)_[a-z][a-z0-9_]* [A-Za-z0-9]*_ASAP7" $(SPARE_FAULT)/set_removed.def

# Without one set the farthest register may rightly move past the distance limit, so this copy is held
# to a list without that limit, to keep the count target alone in question.
	@sed 's/^distance_um .*/distance_um 1000000/' $(SPARE_LIST) > $(SPARE_FAULT)/no_distance_limit.txt
	@$(call expect_spare_fault,set_removed,^FAIL count  *[0-9]* sets. [0-9]* expected,$(SPARE_FAULT)/no_distance_limit.txt)

	@sed -e "/^NETS /,/^END NETS/{s/ ( $(spare_set)_inv_0 Y )//;s/^\(\s*- $(spare_net) \)/\1( $(spare_set)_inv_0 Y ) /}" \
		$(SPARE_DEF) > $(SPARE_FAULT)/output.def
	@test "$$(grep -c "( $(spare_set)_inv_0 Y )" $(SPARE_FAULT)/output.def)" = 1
	@$(call expect_spare_fault,output,^FAIL outputs_free .* $(spare_set)_inv_0/Y drives net $(spare_net)[^A-Za-z0-9_])

	@echo "check-spares-fault: every bad input failed as expected"
