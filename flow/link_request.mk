# link_request against the core reset counter on the RTL (reset assertion table, companion link_request)
LINK_REQUEST_DIR := build/link_request
LINK_REQUEST_TB := tests/cases/link_request/link_request_tb.sv
LINK_REQUEST_RTL := rtl/reset_counter.sv rtl/clock_mux.sv rtl/clock_gate.sv
LINK_REQUEST_SEED := 1

.PHONY: link-request-check link-request-check-bad

# both run in a few seconds, so CI takes them too
ci: link-request-check link-request-check-bad

# one run: folder, copy of output_link.sv, plusargs
link_request_run = { realpath $(LINK_REQUEST_TB) $(LINK_REQUEST_RTL) $(2) $(CELL_MODELS); \
	echo "+seed=$(LINK_REQUEST_SEED)"; for arg in $(3); do echo $$arg; done; } > $(1)/files.f && \
	THREADS=1 SIM=$(SIM) $(SIM_RUN) rtl $(1)/files.f link_request_tb $(1)/run.log

link-request-check:
	@mkdir -p $(LINK_REQUEST_DIR)/design
	@$(call link_request_run,$(LINK_REQUEST_DIR)/design,rtl/output_link.sv) || { tail -12 $(LINK_REQUEST_DIR)/design/run.log; exit 1; }
	@grep '^LINK REQUEST PASS' $(LINK_REQUEST_DIR)/design/run.log

# bad inputs, each of which must fail with its own finding: link_request taking the counter's next
# value at every edge, which changes it where out_clk falls, taking it where out_clk falls instead
# of where it rises, which leaves it unequal to reset_out, and the design in a run too short for
# 100 starts of each kind
LINK_REQUEST_BAD := $(LINK_REQUEST_DIR)/bad
LINK_REQUEST_BLOCK := /link_request <= 1'b0;/,/link_request <= reset_core_next;/

link-request-check-bad:
	@rm -rf $(LINK_REQUEST_BAD)
	@mkdir -p $(LINK_REQUEST_BAD)/every_edge $(LINK_REQUEST_BAD)/falling_edge $(LINK_REQUEST_BAD)/short
	@sed "$(LINK_REQUEST_BLOCK) s/end else if (!out_clk_div) begin/end else begin/" rtl/output_link.sv \
		> $(LINK_REQUEST_BAD)/every_edge/output_link.sv
	@sed "$(LINK_REQUEST_BLOCK) s/(!out_clk_div)/(out_clk_div)/" rtl/output_link.sv > $(LINK_REQUEST_BAD)/falling_edge/output_link.sv
	@cp rtl/output_link.sv $(LINK_REQUEST_BAD)/short/
	@status=0; \
	for copy in every_edge falling_edge short; do \
		case $$copy in \
			every_edge) finding='[1-9][0-9]* of [0-9]* changed'; extra= ;; \
			falling_edge) finding=' [1-9][0-9]* unequal'; extra= ;; \
			short) finding='fewer than'; extra=+cycles=2000 ;; \
		esac; \
		folder=$(LINK_REQUEST_BAD)/$$copy; \
		if [ $$copy != short ] && cmp -s rtl/output_link.sv $$folder/output_link.sv; then \
			echo "link-request-check-bad: $$copy: nothing in output_link.sv to alter"; status=1; continue; fi; \
		if $(call link_request_run,$$folder,$$folder/output_link.sv,$$extra); then \
			echo "link-request-check-bad: $$copy passed"; grep '^LINK REQUEST' $$folder/run.log; status=1; \
		elif grep -Eq "^LINK REQUEST FAIL: .*$$finding" $$folder/run.log; then \
			echo "link-request-check-bad: $$copy failed as it must: $$(grep -E -m1 "^LINK REQUEST FAIL: .*$$finding" $$folder/run.log)"; \
		else \
			echo "link-request-check-bad: $$copy failed without the finding it must show"; tail -5 $$folder/run.log; status=1; fi; \
	done; \
	exit $$status
