# formal proofs on the RTL and on mutated copies of it

FORMAL ?= sby
FORMAL_DIR := $(BUILD)/formal
FORMAL_PROOFS := seq_equal detect_reset detect_start ingest_stale template_reads detect_onset sram_gate
MUTANTS := $(FORMAL_DIR)/mutants

# RTL copies without the concurrent assertions, which the formal front end
# does not read. An ECO build takes them, and the proofs, from its patched
# copy.
RTL_SOURCE ?= rtl
FORMAL_SOURCE ?= formal

$(FORMAL_DIR)/rtl/%.sv: $(RTL_SOURCE)/%.sv
	@mkdir -p $(@D)
	sed -e '/^ *\([a-z_]*: *\)\?assert property/d' $< > $@

FORMAL_RTL := $(patsubst $(RTL_SOURCE)/%,$(FORMAL_DIR)/rtl/%,$(RTL_FILES))

# A mutant is a copy of one RTL file with changes made by sed, under its own
# module name or renamed to NAME_mutant to sit beside the original. The rule
# fails if a change matches nothing.
# $(call mutate,MODULE,NEW MODULE,SED OPTIONS)
define mutate
	@mkdir -p $(@D)
	sed -e 's/^module $(1)$$/module $(2)/' $(3) $< > $@.part
	@if cmp -s <(sed 1d $<) <(sed 1d $@.part); then echo "$@: the change matched nothing"; exit 1; fi
	mv $@.part $@
endef

# 94: the pair condition of the sum_a cross term stuck at 1 for row 3, column 2
SEQ_94 = -e '/sel_a == SUM_T12/s/((fit.t1 == j\[1:0\]) && (fit.t2 == k\[1:0\]))/(& || (j == 3 \&\& k == 2))/'
# the same for row 2, column 1, which then takes the (3, 2) cross term
SEQ_94_COUNTER = -e '/sel_a == SUM_T12/s/((fit.t1 == j\[1:0\]) && (fit.t2 == k\[1:0\]))/(& || (j == 2 \&\& k == 1))/'
# 97: stage3_last loses its reset and is loaded at every edge
DETECT_97 = -e "/^      stage3_last <= 1'b0;$$/d" \
	-e "/^      stage3_last <= stage2_valid && stage2_index == 8'hff;$$/d" \
	-e "/^    stage3_index <= stage2_index;$$/i\\    stage3_last <= stage2_valid \&\& stage2_index == 8'hff;"
# 99: found_valid no longer masked by start
DETECT_99 = -e 's/^\(      found_valid <= quarter_valid\) && !start;$$/\1;/'
# 20: the overrun beats of a template record are written too
INGEST_20 = -e 's/^\(      tmpl_wr_en <= beat_take && (beat_mode == MODE_TEMPLATE)\) && !overrun;$$/\1;/'
# bad inputs: a pass that waits for neither unit, a record started with no
# buffer full, and pulse records taken while a phase is void
SEQ_NO_WAIT = -e "s/^  assign pass_complete = !mac_wait && !det_wait;$$/  assign pass_complete = 1'b1;/"
SEQ_NO_RECORD = -e "s/^          if (rec_full\[record_buf\]) begin$$/          if (1'b1) begin/"
INGEST_VOID = -e 's/^      if ((&phase_valid) && !rec_full\[write_buf\]) begin$$/      if (!rec_full[write_buf]) begin/'
# the onsets at and before the sample swapped
DETECT_ONSET_SWAP = -e 's/^    onset = onset_before;$$/    onset = onset_at;/' \
	-e 's/^      onset = onset_at;$$/      onset = onset_before;/'
# SRAM port clocks gated by the selects alone, with no closing edge
SRAM_NO_CLOSE = -e 's/^\(    \.enable (wr_en\) || write_was_selected),$$/\1),/' \
	-e 's/^\(    \.enable (rd_en\) || read_was_selected),$$/\1),/'
# the same flags reset to 0, so that no closing edge follows a reset
SRAM_RESET_ZERO = -e "s/^\(      \(write\|read\)_was_selected <= 1'b\)1;$$/\10;/"

$(MUTANTS)/pfit_seq_94.sv: $(FORMAL_DIR)/rtl/pfit_seq.sv
	$(call mutate,pfit_seq,pfit_seq_mutant,$(SEQ_94))

$(MUTANTS)/pfit_seq_94_counter.sv: $(FORMAL_DIR)/rtl/pfit_seq.sv
	$(call mutate,pfit_seq,pfit_seq_mutant,$(SEQ_94_COUNTER))

$(MUTANTS)/pfit_detect_97.sv: $(FORMAL_DIR)/rtl/pfit_detect.sv
	$(call mutate,pfit_detect,pfit_detect_mutant,$(DETECT_97))

$(MUTANTS)/pfit_detect_99.sv: $(FORMAL_DIR)/rtl/pfit_detect.sv
	$(call mutate,pfit_detect,pfit_detect,$(DETECT_99))

$(MUTANTS)/pfit_seq_no_wait.sv: $(FORMAL_DIR)/rtl/pfit_seq.sv
	$(call mutate,pfit_seq,pfit_seq,$(SEQ_NO_WAIT))

$(MUTANTS)/pfit_ingest_20.sv: $(FORMAL_DIR)/rtl/pfit_ingest.sv
	$(call mutate,pfit_ingest,pfit_ingest,$(INGEST_20))

$(MUTANTS)/pfit_ingest_20_pair.sv: $(FORMAL_DIR)/rtl/pfit_ingest.sv
	$(call mutate,pfit_ingest,pfit_ingest_mutant,$(INGEST_20))

$(MUTANTS)/pfit_ingest_void.sv: $(FORMAL_DIR)/rtl/pfit_ingest.sv
	$(call mutate,pfit_ingest,pfit_ingest,$(INGEST_VOID))

$(MUTANTS)/pfit_ingest_20_void_pair.sv: $(FORMAL_DIR)/rtl/pfit_ingest.sv
	$(call mutate,pfit_ingest,pfit_ingest_mutant,$(INGEST_20) $(INGEST_VOID))

$(MUTANTS)/pfit_seq_no_record.sv: $(FORMAL_DIR)/rtl/pfit_seq.sv
	$(call mutate,pfit_seq,pfit_seq,$(SEQ_NO_RECORD))

$(MUTANTS)/pfit_detect_onset_swap.sv: $(FORMAL_DIR)/rtl/pfit_detect.sv
	$(call mutate,pfit_detect,pfit_detect,$(DETECT_ONSET_SWAP))

$(MUTANTS)/pfit_sram_%_no_close.sv: $(FORMAL_DIR)/rtl/pfit_sram_%.sv
	$(call mutate,pfit_sram_$*,pfit_sram_$*,$(SRAM_NO_CLOSE))
	@! grep -q '_was_selected)' $@ || { echo "$@: a closing term is left"; exit 1; }

$(MUTANTS)/pfit_sram_%_reset_zero.sv: $(FORMAL_DIR)/rtl/pfit_sram_%.sv
	$(call mutate,pfit_sram_$*,pfit_sram_$*,$(SRAM_RESET_ZERO))
	@[ $$(grep -c "_was_selected <= 1'b0;" $@) = 2 ] || { echo "$@: both flags must reset to 0"; exit 1; }

# inputs of each proof besides its own .sby and .sv
BLOCK_FORMAL := $(FORMAL_RTL) $(addprefix $(FORMAL_SOURCE)/,clock_gate_cell.sv clock_toggle.v pass_lemmas.svh) \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
UNIT_FORMAL := $(FORMAL_RTL) $(addprefix $(FORMAL_SOURCE)/,clock_gate_cell.sv clock_toggle.v)
FORMAL_INPUTS_seq_equal := $(UNIT_FORMAL) $(MUTANTS)/pfit_seq_94.sv $(MUTANTS)/pfit_seq_94_counter.sv
FORMAL_INPUTS_detect_reset := $(FORMAL_RTL) $(MUTANTS)/pfit_detect_97.sv
FORMAL_INPUTS_detect_start := $(BLOCK_FORMAL) $(MUTANTS)/pfit_detect_99.sv $(MUTANTS)/pfit_seq_no_wait.sv
FORMAL_INPUTS_ingest_stale := $(UNIT_FORMAL) $(MUTANTS)/pfit_ingest_20_pair.sv $(MUTANTS)/pfit_ingest_void.sv \
	$(MUTANTS)/pfit_ingest_20_void_pair.sv
FORMAL_INPUTS_template_reads := $(BLOCK_FORMAL) $(MUTANTS)/pfit_ingest_20.sv $(MUTANTS)/pfit_seq_no_record.sv
FORMAL_INPUTS_detect_onset := $(FORMAL_RTL) $(MUTANTS)/pfit_detect_onset_swap.sv
FORMAL_INPUTS_sram_gate := $(addprefix $(FORMAL_DIR)/rtl/,pfit_clock_gate.sv pfit_sram_512x32.sv pfit_sram_256x32.sv) \
	$(addprefix $(FORMAL_SOURCE)/,clock_gate_cell.sv clock_toggle.v) \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	$(MUTANTS)/pfit_sram_512x32_no_close.sv $(MUTANTS)/pfit_sram_256x32_no_close.sv \
	$(MUTANTS)/pfit_sram_512x32_reset_zero.sv $(MUTANTS)/pfit_sram_256x32_reset_zero.sv

# One proof file, two runs or more. The run proof must end PASS. Each run
# counter (counter, counter_NAME) takes the same script to a bad input (a
# mutant that an output shows, or an assumption dropped) and must end FAIL,
# so that the script is seen to find a fault. Any other ending, such as UNKNOWN or a time-out, fails. MAKEFLAGS is
# cleared because the prover otherwise takes make's job slots and waits for
# more, which stalls a parallel make.
define formal_rule
$(FORMAL_DIR)/$(1).pass: $(FORMAL_SOURCE)/$(1).sby $(FORMAL_SOURCE)/$(1).sv $(FORMAL_INPUTS_$(1)) formal/formal.mk
	rm -rf $$@ $(FORMAL_DIR)/$(1)_proof $(FORMAL_DIR)/$(1)_counter*
	MAKEFLAGS= FORMAL_BUILD=$(abspath $(FORMAL_DIR)) FORMAL_SOURCE=$(abspath $(FORMAL_SOURCE)) \
		$(FORMAL) -f --prefix $(FORMAL_DIR)/$(1) $(FORMAL_SOURCE)/$(1).sby \
		> $(FORMAL_DIR)/$(1).log 2>&1 || true
	@grep -h 'summary: \(engine\|successful\|  failed\)\|DONE' $(FORMAL_DIR)/$(1).log
	@read -r result rest < $(FORMAL_DIR)/$(1)_proof/status && [ "$$$$result" = PASS ] \
		|| { echo "$(1): the proof did not pass"; exit 1; }
	@test -d $(FORMAL_DIR)/$(1)_counter || { echo "$(1): no counter run"; exit 1; }
	@for run in $(FORMAL_DIR)/$(1)_counter*; do \
		read -r result rest < $$$$run/status && [ "$$$$result" = FAIL ] \
			|| { echo "$$$$run: the bad input was not found"; exit 1; }; done
	touch $$@
endef
$(foreach proof,$(FORMAL_PROOFS),$(eval $(call formal_rule,$(proof))))

.PHONY: formal
formal: $(foreach proof,$(FORMAL_PROOFS),$(FORMAL_DIR)/$(proof).pass)
