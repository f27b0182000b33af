# equivalence of the gated register banks with release 1.2
GATE_CASES := tests/cases/gate_equivalence
GATE_OUT := $(abspath build/gate_proofs)
GATE_LIMIT := timeout -k 60 1800
GATE_PROOFS := hit_select.functional hit_select.test hit_select.free \
	async_fifo.functional async_fifo.test async_fifo.free \
	output_link.functional output_link.test output_link.free
GATE_BAD_PROOFS := hit_select.no_init output_link.shifted_decode

# sby takes a slot of make's jobserver for each solver process (base case, induction step), so
# this bounds the solvers that run at once
GATE_JOBS := 4

.PHONY: gate-proofs gate-proofs-bad gate-force

gate-force:

# one proof, whose result file holds the end of the run
# Only a DONE line counts as a result, so a timeout, a missing tool or a stopped run has none.
$(GATE_OUT)/%.result: gate-force
	@mkdir -p $(@D)
	@module=$(basename $*); task=$(patsubst .%,%,$(suffix $*)); \
	( cd $(GATE_CASES) && $(GATE_LIMIT) sby -f -d $(GATE_OUT)/$* $$module.sby $$task ) > $(GATE_OUT)/$*.log 2>&1; \
	status=$$?; \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(GATE_OUT)/$*.log); \
	seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(GATE_OUT)/$*.log); \
	echo "$$module $$task: $${result:-no result (exit $$status)}$${seconds:+, $$seconds s}" | tee $@

gate_proofs_need = command -v sby > /dev/null || { echo "$(1): FAIL, sby is not installed"; exit 1; }; \
	$(PYTHON) $(GATE_CASES)/make_cases.py --check || { echo "$(1): FAIL, the cases are out of date"; exit 1; }; \
	rm -f $(foreach proof,$(2),$(GATE_OUT)/$(proof).result)

gate-proofs:
	@$(call gate_proofs_need,gate-proofs,$(GATE_PROOFS))
	@$(MAKE) --no-print-directory -j $(GATE_JOBS) $(foreach proof,$(GATE_PROOFS),$(GATE_OUT)/$(proof).result)
	@failed=0; \
	for proof in $(GATE_PROOFS); do \
		grep -qs ': PASS' $(GATE_OUT)/$$proof.result || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "gate-proofs: FAIL, $$failed of $(words $(GATE_PROOFS)) proofs did not pass"; exit 1; fi; \
	echo "gate-proofs: PASS, $(words $(GATE_PROOFS)) proofs"

# each bad module must fail in functional mode, where its gate stays shut
gate-proofs-bad:
	@$(call gate_proofs_need,gate-proofs-bad,$(GATE_BAD_PROOFS))
	@$(MAKE) --no-print-directory -j $(GATE_JOBS) $(foreach proof,$(GATE_BAD_PROOFS),$(GATE_OUT)/$(proof).result)
	@for proof in $(GATE_BAD_PROOFS); do \
		grep -qs ': FAIL' $(GATE_OUT)/$$proof.result || { echo "gate-proofs-bad: $$proof did not fail"; exit 1; }; \
		grep -m 1 'failed assertion' $(GATE_OUT)/$$proof.log | sed 's/.*summary: */  /'; \
	done; \
	echo "gate-proofs-bad: every bad module failed"

# proofs for the mutant survivors that no pin sequence reaches
MUTANT_CASES := tests/cases/mutant_proofs
MUTANT_OUT ?= $(abspath build/mutant_proofs)
MUTANT_PROOFS := vote_forward.write vote_forward.pass window_bits.upper
MUTANT_BAD_PROOFS := vote_forward.write_no_rules window_bits.bit_23

.PHONY: mutant-proofs mutant-proofs-bad

$(MUTANT_OUT)/vote_forward.%.result: gate-force
	@mkdir -p $(@D)
	@( cd $(MUTANT_CASES) && $(GATE_LIMIT) sby -f -d $(MUTANT_OUT)/vote_forward.$* vote_forward.sby $* ) \
		> $(MUTANT_OUT)/vote_forward.$*.log 2>&1; \
	status=$$?; \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(MUTANT_OUT)/vote_forward.$*.log); \
	seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(MUTANT_OUT)/vote_forward.$*.log); \
	echo "vote_forward $*: $${result:-no result (exit $$status)}$${seconds:+, $$seconds s}" | tee $@

# The window proof is structural. Yosys removes every cell that reaches no output, so the
# cell that gives the upper read bits is left only if some output depends on them.
$(MUTANT_OUT)/window_bits.%.result: gate-force
	@mkdir -p $(@D)
	@bits=$(if $(filter bit_23,$*),9,8); \
	( cd $(MUTANT_CASES) && $(GATE_LIMIT) yosys -p "read_verilog -formal -DUPPER_BITS=$$bits window_stub.v; script window_bits.ys" ) \
		> $(MUTANT_OUT)/window_bits.$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then result=PASS; \
	elif grep -q 'Assertion failed: selection is not empty' $(MUTANT_OUT)/window_bits.$*.log; then result=FAIL; fi; \
	echo "window_bits $*: $${result:-no result (exit $$status)}" | tee $@

mutant_proofs_need = command -v sby > /dev/null || { echo "$(1): FAIL, sby is not installed"; exit 1; }; \
	rm -f $(foreach proof,$(2),$(MUTANT_OUT)/$(proof).result)

mutant-proofs:
	@$(call mutant_proofs_need,mutant-proofs,$(MUTANT_PROOFS))
	@$(MAKE) --no-print-directory -j $(GATE_JOBS) $(foreach proof,$(MUTANT_PROOFS),$(MUTANT_OUT)/$(proof).result)
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
		grep -qs ': PASS' $(MUTANT_OUT)/$$proof.result || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "mutant-proofs: FAIL, $$failed of $(words $(MUTANT_PROOFS)) proofs did not pass"; exit 1; fi; \
	echo "mutant-proofs: PASS, $(words $(MUTANT_PROOFS)) proofs"

# the write claim without its port rules, and the window proof with bit 23 free as well
mutant-proofs-bad:
	@$(call mutant_proofs_need,mutant-proofs-bad,$(MUTANT_BAD_PROOFS))
	@$(MAKE) --no-print-directory -j $(GATE_JOBS) $(foreach proof,$(MUTANT_BAD_PROOFS),$(MUTANT_OUT)/$(proof).result)
	@for proof in $(MUTANT_BAD_PROOFS); do \
		grep -qs ': FAIL' $(MUTANT_OUT)/$$proof.result || { echo "mutant-proofs-bad: $$proof did not fail"; exit 1; }; \
	done; \
	echo "mutant-proofs-bad: every bad variant failed"

# mutant 96, the first stage of the pmt_frame synchronizer never reset
MUTANT96_CASES := tests/cases/mutant_96
MUTANT96_OUT ?= $(abspath build/mutant_96)
MUTANT96_PROOFS := pmt_frame.proof reset_request.requests
MUTANT96_BAD_PROOFS := pmt_frame.no_exception pmt_frame.reg_stage reset_request.any_edge

.PHONY: mutant96-proof mutant96-proof-bad

# Only a DONE line counts as a result, so a timeout, a missing tool or a stopped run has none.
$(MUTANT96_OUT)/%.result: gate-force
	@mkdir -p $(@D)
	@case=$(basename $*); task=$(patsubst .%,%,$(suffix $*)); \
	( cd $(MUTANT96_CASES) && $(GATE_LIMIT) sby -f -d $(MUTANT96_OUT)/$* $$case.sby $$task ) > $(MUTANT96_OUT)/$*.log 2>&1; \
	status=$$?; \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(MUTANT96_OUT)/$*.log); \
	seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(MUTANT96_OUT)/$*.log); \
	echo "$$case $$task: $${result:-no result (exit $$status)}$${seconds:+, $$seconds s}" | tee $@

mutant96_need = command -v sby > /dev/null || { echo "$(1): FAIL, sby is not installed"; exit 1; }; \
	rm -f $(foreach proof,$(2),$(MUTANT96_OUT)/$(proof).result)

mutant96-proof:
	@$(call mutant96_need,mutant96-proof,$(MUTANT96_PROOFS))
	@$(MAKE) --no-print-directory -j $(GATE_JOBS) $(foreach proof,$(MUTANT96_PROOFS),$(MUTANT96_OUT)/$(proof).result)
	@failed=0; \
	for proof in $(MUTANT96_PROOFS); do \
		grep -qs ': PASS' $(MUTANT96_OUT)/$$proof.result || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "mutant96-proof: FAIL, $$failed of $(words $(MUTANT96_PROOFS)) proofs did not pass"; exit 1; fi; \
	echo "mutant96-proof: PASS, $(words $(MUTANT96_PROOFS)) proofs"

# the claim without its exception, the mutant on the reg_rst_n synchronizer, and the request
# rule at every edge
mutant96-proof-bad:
	@$(call mutant96_need,mutant96-proof-bad,$(MUTANT96_BAD_PROOFS))
	@$(MAKE) --no-print-directory -j $(GATE_JOBS) $(foreach proof,$(MUTANT96_BAD_PROOFS),$(MUTANT96_OUT)/$(proof).result)
	@for proof in $(MUTANT96_BAD_PROOFS); do \
		grep -qs ': FAIL' $(MUTANT96_OUT)/$$proof.result || { echo "mutant96-proof-bad: $$proof did not fail"; exit 1; }; \
		grep -m 1 'failed assertion' $(MUTANT96_OUT)/$$proof.log | sed 's/.*summary: */  /'; \
	done; \
	echo "mutant96-proof-bad: every bad variant failed"
