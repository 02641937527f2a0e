# Proofs of the mutants that no testbench run catches

FORMAL_OUT := build/formal
FORMAL_GEN := $(FORMAL_OUT)/gen
FORMAL_TIMEOUT ?= 600
PYTHON ?= python3

# Proof file and task of each proof. spine_copies runs outside CI, since its base case alone takes
# more than 15 minutes.
FORMAL_PROOFS := reset_chain.proof arbiter_idle_grant.proof ingress_request_valid.proof \
	slice_read_valid.slice3 slice_read_valid.slice5 spine_read_window.proof
FORMAL_DEMOS := reset_chain.demo arbiter_idle_grant.demo ingress_request_valid.demo \
	slice_read_valid.demo spine_read_window.demo

.PHONY: formal formal-demo formal-sources formal-spine-copies \
	$(addprefix formal-run-,$(FORMAL_PROOFS) $(FORMAL_DEMOS) spine_copies.proof)

formal: $(addprefix formal-run-,$(FORMAL_PROOFS))
	@echo "FORMAL PASS: $(FORMAL_PROOFS)"

formal-spine-copies: formal-run-spine_copies.proof

# A demo passes when its proof fails, with the assertion that it names in its log.
formal-demo: $(addprefix formal-run-,$(FORMAL_DEMOS))

# Models and mutants, derived from the sources at every run
formal-sources:
	$(PYTHON) formal/derive.py tb/models/fakeregfile_64x64.sv --module fakeregfile_64x64 \
		--drop-from "// Enables and clock edges for the testbench" --out $(FORMAL_GEN)/fakeregfile_64x64.sv
	$(PYTHON) formal/derive.py tb/models/fakeregfile_128x64.sv --module fakeregfile_128x64 \
		--drop-from "// Enables and clock edges for the testbench" --out $(FORMAL_GEN)/fakeregfile_128x64.sv
	$(PYTHON) formal/derive.py rtl/xbar_ingress.sv --module xbar_ingress --rename xbar_ingress_mutant \
		--at "voq_read[d] = request_valid_q" --replace "request_valid_q &&" "(d == 8 ? 1'b1 : request_valid_q) &&" \
		--out $(FORMAL_GEN)/xbar_ingress_mutant.sv
	$(PYTHON) formal/derive.py rtl/xbar_buffer_slice.sv --module xbar_buffer_slice --rename xbar_buffer_slice_mutant \
		--at ".enable      (read_valid_q)" --replace "read_valid_q" "1'b1" \
		--out $(FORMAL_GEN)/slice3/xbar_buffer_slice_mutant.sv
	$(PYTHON) formal/derive.py rtl/xbar_buffer_slice.sv --module xbar_buffer_slice --rename xbar_buffer_slice_mutant \
		--at ".enable      (read_valid_q)" --replace "read_valid_q" "1'b1" \
		--out $(FORMAL_GEN)/slice5/xbar_buffer_slice_mutant.sv
	$(PYTHON) formal/derive.py rtl/xbar_reset_sync.sv --module xbar_reset_sync \
		--at "stage1_q <= 1'b0;" --replace "1'b0" "1'b1" --out $(FORMAL_GEN)/xbar_reset_sync_demo.sv
	$(PYTHON) formal/derive.py rtl/xbar_arbiter.sv --module xbar_arbiter \
		--at "dest[i] = stage_dest_in[t][i]" --replace " & {4{stage_row_in[t][i]}}" "" \
		--out $(FORMAL_GEN)/xbar_arbiter_demo.sv
	$(PYTHON) formal/derive.py rtl/xbar_ingress.sv --module xbar_ingress --rename xbar_ingress_mutant \
		--at "voq_read[d] = request_valid_q" --replace "request_valid_q &&" "(d == 0 ? 1'b1 : request_valid_q) &&" \
		--out $(FORMAL_GEN)/demo/xbar_ingress_mutant.sv
	$(PYTHON) formal/derive.py rtl/xbar_buffer_slice.sv --module xbar_buffer_slice --rename xbar_buffer_slice_mutant \
		--at ".enable      (read_valid_q)" --replace "read_valid_q" "rd_en_q" \
		--out $(FORMAL_GEN)/demo/xbar_buffer_slice_mutant.sv
	$(PYTHON) formal/derive.py rtl/xbar_spine.sv --module xbar_spine \
		--at "assign midline_enable = read_valid_q[3][egress]" --replace "read_valid_q[3][egress]" "read_valid_q[2][egress]" \
		--out $(FORMAL_GEN)/xbar_spine_demo.sv

# An undecided proof, a time-out or a tool error ends without PASS and fails the target.
$(addprefix formal-run-,$(FORMAL_PROOFS) spine_copies.proof): formal-run-%: formal-sources
	@file=$(basename $*); task=$(subst .,,$(suffix $*)); \
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f $$file.sby -d ../$(FORMAL_OUT)/$${file}_$$task $$task \
		> ../$(FORMAL_OUT)/$${file}_$$task.log 2>&1; \
	cd .. && grep -E "summary: (successful|engine)|DONE" $(FORMAL_OUT)/$${file}_$$task.log | sed 's/^SBY *[0-9:]* //'; \
	grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/$${file}_$$task.log || { echo "FORMAL FAIL: $$file $$task"; exit 1; }

$(addprefix formal-run-,$(FORMAL_DEMOS)): formal-run-%: formal-sources
	@file=$(basename $*); task=$(subst .,,$(suffix $*)); \
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f $$file.sby -d ../$(FORMAL_OUT)/$${file}_$$task $$task \
		> ../$(FORMAL_OUT)/$${file}_$$task.log 2>&1; \
	cd .. && grep -E "summary: (  failed assertion|engine)|DONE" $(FORMAL_OUT)/$${file}_$$task.log | sed 's/^SBY *[0-9:]* //'; \
	grep -q "DONE (FAIL, rc=2)" $(FORMAL_OUT)/$${file}_$$task.log || { echo "FORMAL DEMO DID NOT FAIL: $$file $$task"; exit 1; }
