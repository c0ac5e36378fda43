# Sequential equivalence of the SRAM wrappers, release 1.2 against release 1.1

# eqcheck cannot decide this proof, so Yosys and ABC stand in for it. eqcheck
# refuses an x in the candidate, and the fakeram models set the read data to x
# after every edge that does not read. With that x made a free input instead, it
# used up its 900 s budget on the 256x64 wrapper without an answer (exit 2). On a
# small copy it proved the pair only where every x of release 1.1 could stand for
# one kind of value, the held read data or the free one, and here an idle edge
# needs the first and a write the second.
PROOF_DIR := $(BUILD)/proof
PROOF_SIZES := 256x64 256x128 256x256
PROOF_JOBS := 4
PROOF_BUDGET_S ?= 600
PROOF = PROOF_JOBS=$(PROOF_JOBS) PROOF_BUDGET_S=$(PROOF_BUDGET_S) bash tests/equivalence/prove_sram.sh

.PHONY: sequential-equivalence sequential-equivalence-case

sequential-equivalence:
	@mkdir -p $(PROOF_DIR)
	@dir=$$(realpath $(PROOF_DIR)) && status=0; \
	for size in $(PROOF_SIZES); do \
	    $(PROOF) $$size rtl/mae_sram_$$size.v $$dir/$$size || status=1; \
	done; \
	exit $$status

# The damaged wrapper has to be found not equivalent (exit 1). No answer, or a
# proof that did not run, fails the case.
sequential-equivalence-case:
	@mkdir -p $(PROOF_DIR)
	@copy=$$(realpath $(PROOF_DIR))/case; \
	rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	( cd $$copy && patch -s -p1 < $(CURDIR)/tests/cases/sram_gate_enable_wrong.patch ) \
	    || { echo "sram_gate_enable_wrong does not apply"; exit 1; }; \
	$(PROOF) 256x64 $$copy/rtl/mae_sram_256x64.v $$copy/proof; status=$$?; \
	if [ $$status -eq 1 ]; then echo "the proof failed on sram_gate_enable_wrong, as it must"; \
	else echo "the proof gave exit $$status on sram_gate_enable_wrong instead of 1"; exit 1; fi

# Proof copies of the fakeram models against the locked bench models, each size
# by itself
MODEL_PROOF_DIR := $(BUILD)/proof_models
MODEL_PROOF_JOBS := 3
MODEL_PROOF = PROOF_JOBS=$(MODEL_PROOF_JOBS) PROOF_BUDGET_S=$(PROOF_BUDGET_S) bash tests/equivalence/prove_models.sh

.PHONY: macro-model-equivalence macro-model-equivalence-case

macro-model-equivalence:
	@mkdir -p $(MODEL_PROOF_DIR)
	@dir=$$(realpath $(MODEL_PROOF_DIR)) && status=0; \
	for size in $(PROOF_SIZES); do \
	    $(MODEL_PROOF) $$size tests/equivalence/fakeram_models.v $$dir/$$size || status=1; \
	done; \
	exit $$status

# The damaged 256x128 copy has to be found not equal (exit 1) at rd_out[127], with
# the other 127 bits proved. No answer, a proof that did not run, or another bit
# fails the case.
macro-model-equivalence-case:
	@mkdir -p $(MODEL_PROOF_DIR)
	@copy=$$(realpath $(MODEL_PROOF_DIR))/case; \
	rm -rf $$copy && mkdir -p $$copy/tests/equivalence && cp tests/equivalence/fakeram_models.v $$copy/tests/equivalence/ || exit 1; \
	( cd $$copy && patch -s -p1 < $(CURDIR)/tests/cases/fakeram_copy_bit_dropped.patch ) \
	    || { echo "fakeram_copy_bit_dropped does not apply"; exit 1; }; \
	$(MODEL_PROOF) 256x128 $$copy/tests/equivalence/fakeram_models.v $$copy/proof; status=$$?; \
	failed=$$(tr '\n' ' ' < $$copy/proof/failed_bits.txt 2>/dev/null); \
	proved=$$(grep -l 'Networks are equivalent' $$copy/proof/bits/*.log 2>/dev/null | wc -l); \
	if [ $$status -eq 1 ] && [ "$$failed" = "127 " ] && [ $$proved -eq 127 ]; then \
	    echo "the proof failed on fakeram_copy_bit_dropped at rd_out[127] alone, as it must"; \
	else echo "the proof gave exit $$status on fakeram_copy_bit_dropped, bits failed: $${failed:-none}," \
	    "bits proved: $$proved; expected exit 1 at rd_out[127] and 127 bits proved"; exit 1; fi
