# BENCH AT OTHER TAG WINDOWS
# The bench builds the top as it stands, with TAGS = 128. bench-tags runs backpressure, which ends with the bunched
# read ends, on a copy of the top for each other legal window. Each copy has its own design.json and sign-off
# configuration under BENCH_TAGS_BUILD, with backpressure as the only run.
FLOW_BUILD ?= build/a2a_pull
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/a2a_pull.toml
BENCH_TAGS_SIZES := 256 384
BENCH_TAGS_RUN := +test=backpressure
BENCH_TAGS_BUILD = $(FLOW_BUILD)/bench_tags
BENCH_TAGS_STEPS := $(BENCH_TAGS_SIZES:%=bench-tags-%)
BENCH_TAGS_FAULT = $(BENCH_TAGS_BUILD)/fault

.PHONY: bench-tags bench-tags-fault $(BENCH_TAGS_STEPS)

# $(1) folder, $(2) tag window, $(3) byte-count source
define bench_tags_run
mkdir -p $(1) && \
sed 's/^  parameter TAGS = 128$$/  parameter TAGS = $(2)/' rtl/a2a_pull.v > $(1)/a2a_pull.v && \
{ grep -q '^  parameter TAGS = $(2)$$' $(1)/a2a_pull.v || \
  { echo "bench-tags: no line 'parameter TAGS = 128' in rtl/a2a_pull.v"; false; }; } && \
python3 -c 'import json, sys; \
  design = json.load(open("design.json")); \
  swap = {"rtl/a2a_pull.v": sys.argv[3], "rtl/byte_count.v": sys.argv[4]}; \
  assert all(name in design["files"] for name in swap), "design.json lacks a file to swap"; \
  assert sys.argv[2] in design["bench"]["plusargs"], "design.json lacks the run " + sys.argv[2]; \
  design["files"] = [swap.get(name, name) for name in design["files"]]; \
  design["bench"]["plusargs"] = [sys.argv[2]]; \
  json.dump(design, open(sys.argv[1], "w"), indent=2)' \
  $(1)/design.json '$(BENCH_TAGS_RUN)' $(1)/a2a_pull.v $(3) && \
sed 's|^design = "design.json"$$|design = "$(1)/design.json"|' $(SIGNOFF_CONFIG) > $(1)/a2a_pull.toml && \
{ grep -q '^design = "$(1)/design.json"$$' $(1)/a2a_pull.toml || \
  { echo "bench-tags: no line 'design = \"design.json\"' in $(SIGNOFF_CONFIG)"; false; }; } && \
{ signoff run $(1)/a2a_pull.toml --only design,bench --out $(1)/signoff -j $(THREADS) > $(1)/signoff.log 2>&1; \
  grep -hE '^(bunched_ends: |backpressure: |BENCH )' $(1)/signoff/bench/run.*.log; \
  grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' $(1)/signoff.log || tail -n 20 $(1)/signoff.log; \
  grep -q '^PASS  design ' $(1)/signoff.log && grep -q '^PASS  bench ' $(1)/signoff.log; }
endef

# Every size runs, so that one failure does not hide the next.
bench-tags:
	@failed=0; \
	for step in $(BENCH_TAGS_STEPS); do \
	  echo "bench-tags: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "bench-tags: $$step failed"; failed=1; }; \
	done; \
	exit $$failed

$(BENCH_TAGS_STEPS): bench-tags-%:
	@$(call bench_tags_run,$(BENCH_TAGS_BUILD)/$*,$*,rtl/byte_count.v)

# The byte-count update queue cut back to four entries in a copy of rtl/byte_count.v, at TAGS = 256. Read ends
# back to back then fill it, and rsp_ready falls while a beat is offered.
bench-tags-fault:
	@mkdir -p $(BENCH_TAGS_FAULT)
	sed 's/^\(  localparam QUEUE_DEPTH = \)[^;]*;/\14;/' rtl/byte_count.v > $(BENCH_TAGS_FAULT)/byte_count.v
	@grep -q '^  localparam QUEUE_DEPTH = 4;' $(BENCH_TAGS_FAULT)/byte_count.v || \
	  { echo "bench-tags-fault: no QUEUE_DEPTH line in rtl/byte_count.v"; exit 1; }
	$(call own_fault,$@,$(BENCH_TAGS_FAULT)/check.log,^BENCH FAIL rsp_ready low at cycle [0-9]+ with a beat of tag,\
	  $(call bench_tags_run,$(BENCH_TAGS_FAULT),256,$(BENCH_TAGS_FAULT)/byte_count.v))
