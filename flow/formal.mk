# mutant proofs
# Each mutant is written from its description in formal/mutants/ by
# formal/mutate.py. The partitions' proofs compare every output of the
# original and the mutated partition from reset; the unit proof compares every
# output of ingress_receive with all its inputs free.
FORMAL_COPIES = formal/generated/crossbar12.sv formal/generated/ingress98.sv formal/generated/ingress98_unit.sv

formal/generated/%.sv: formal/mutants/%.toml formal/mutate.py FORCE
	@python3 formal/mutate.py $< $@

# The partition reaches ingress_receive only through its ports, so the unit
# proof with every input free covers every output of the ingress partition.
formal-mutants: $(FORMAL_COPIES)
	@status=0; \
	scripts/formal_proof.sh crossbar_mutant12 crossbar.sby mutant12 pass || status=1; \
	scripts/formal_proof.sh crossbar_mutant12_functional crossbar.sby functional pass || status=1; \
	scripts/formal_proof.sh crossbar_mutant12_every_cycle crossbar.sby every_cycle fail || status=1; \
	scripts/formal_proof.sh ingress_mutant98_unit ingress_unit.sby mutant98 pass || status=1; \
	exit $$status

# the same mutant compared at the partition's outputs; undecided so far
formal-ingress98-partition: $(FORMAL_COPIES)
	@scripts/formal_proof.sh ingress_mutant98 ingress.sby mutant98 pass

# The bad cases in tests/cases/formal_mutants_bad/ change an output (output 1
# sends stale words of plane 1, and a dropped cell's entry is not handed on),
# so each proof must end in a counterexample on a compared output.
FORMAL_CASES = build/formal/cases/crossbar_read_low.sv build/formal/cases/ingress_held_never.sv \
  build/formal/cases/ingress_held_never_unit.sv

build/formal/cases/%.sv: tests/cases/formal_mutants_bad/%.toml formal/mutate.py FORCE
	@python3 formal/mutate.py $< $@

formal-mutants-case: $(FORMAL_CASES)
	@status=0; \
	scripts/formal_proof.sh crossbar_case crossbar.sby case fail || status=1; \
	scripts/formal_proof.sh ingress_case ingress.sby case fail || status=1; \
	scripts/formal_proof.sh ingress_unit_case ingress_unit.sby case fail || status=1; \
	if [ $$status -ne 0 ]; then echo "a mutant proof did not reject its bad case"; fi; \
	exit $$status

.PHONY: formal-mutants formal-mutants-case formal-ingress98-partition

# ECO proof
# The allocator of the ECO revision is compared from reset with the retry
# priority as first written (formal/allocator_priority_reference.patch), which
# flags a won head and selects the favored candidacies ahead of the arbiters.
# eider_pkg differs only in BLOCK_REVISION, the same in both.
ECO_FORMAL = build/formal/eco
ECO_FORMAL_SOURCES = rtl/alloc_arbiter.sv rtl/alloc_input.sv rtl/allocator.sv rtl/eider_pkg.sv

# $(call eco_formal_copy,NAME,PATCH,SUFFIX)
define eco_formal_copy
	@rm -rf $(ECO_FORMAL)/$(1)
	@mkdir -p $(ECO_FORMAL)/$(1)/rtl
	@cp $(ECO_FORMAL_SOURCES) $(ECO_FORMAL)/$(1)/rtl/
	@patch -s -d $(ECO_FORMAL)/$(1) -p1 < $(2)
	@cat $(addprefix $(ECO_FORMAL)/$(1)/rtl/,alloc_arbiter.sv alloc_input.sv allocator.sv) \
	  | sed -E 's/\b(allocator|alloc_input|alloc_arbiter)\b/\1$(3)/g' > $(ECO_FORMAL)/$(1)/allocator.sv
endef

eco-formal-copies: FORCE
	$(call eco_formal_copy,reference,formal/allocator_priority_reference.patch,_reference)
	$(call eco_formal_copy,restructured,$(ECO_PATCH),)
	$(call eco_formal_copy,case,tests/cases/eco_priority_bad.patch,)

formal-eco: eco-formal-copies
	@scripts/formal_proof.sh allocator_eco allocator_eco.sby restructured pass

# The bad case is the ECO patch with favored0 read without the flag, so that
# every multicast head outranks engine 0's unicast requests, and the proof
# must end in a counterexample on a compared output.
formal-eco-case: eco-formal-copies
	@scripts/formal_proof.sh allocator_eco_case allocator_eco.sby case fail \
	  || { echo "the ECO proof did not reject its bad case"; exit 1; }

.PHONY: eco-formal-copies formal-eco formal-eco-case
