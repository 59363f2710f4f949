# Proofs that the top's two surviving mutants change no output

# PROOF_CONTROL=1 proves the controls instead, mutants at the same places
# that do change an output, and each proof must then fail with a
# counterexample. An undecided or timed-out proof fails.
PROOF_BUILD := $(BUILD)/proofs
PROOF_TIMEOUT ?= 900
PROOF_CONTROL ?= 0
PROOF_VARIANT := $(if $(filter 1,$(PROOF_CONTROL)),_control)
PROOF_SOURCES := rtl/rslv_pkg.sv rtl/rslv_icg.sv tb/models/icgx1_asap7.sv

ARBITER_PROOF_FILES := $(PROOF_SOURCES) rtl/rslv_bank_arbiter.sv tb/formal/rslv_arbiter_miter.sv
EPOCH_PROOF_FILES := $(PROOF_SOURCES) rtl/rslv_sw_input.sv rtl/rslv_command.sv \
  rtl/rslv_bank_queue.sv rtl/rslv_bank_write_queue.sv rtl/rslv_bank_arbiter.sv \
  tb/formal/rslv_epoch_scope.sv tb/formal/rslv_epoch_miter.sv

.PHONY: prove-survivors prove-ring-urgent prove-write-epoch
prove-survivors: prove-ring-urgent prove-write-epoch

# The arbiter alone, every output compared
prove-ring-urgent:
	PROOF_TIMEOUT=$(PROOF_TIMEOUT) scripts/prove_survivor.sh ring_urgent$(PROOF_VARIANT) rslv_arbiter_miter \
	  $(PROOF_BUILD)/ring_urgent$(PROOF_VARIANT) $(ARBITER_PROOF_FILES)

# Every reader of the epoch, with the epoch compared where a write is valid
prove-write-epoch:
	PROOF_TIMEOUT=$(PROOF_TIMEOUT) scripts/prove_survivor.sh write_epoch$(PROOF_VARIANT) rslv_epoch_miter \
	  $(PROOF_BUILD)/write_epoch$(PROOF_VARIANT) $(EPOCH_PROOF_FILES)
