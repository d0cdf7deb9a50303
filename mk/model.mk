# MODEL CHECKING
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_NAMES := tag_protocol pipeline

# Failing variants: model, switch, value that breaks the rule
MODEL_BROKEN := \
  tag_protocol:EARLY_QUIET_END:true \
  tag_protocol:OLD_BEAT_CREDITS:true \
  tag_protocol:HELD_CREDITS_DROPPED:true \
  pipeline:BYPASS:false \
  pipeline:FORWARD:false \
  pipeline:HANDOVER_COUNTS:false \
  pipeline:MASK_CLAIMED:false

# Builds one verifier: model file, output stem
define model_build
rumur --threads $(MODEL_THREADS) --colour off --output $(2).c $(1) > $(2).rumur.log 2>&1 \
  || { cat $(2).rumur.log >&2; echo "model: rumur failed on $(1)" >&2; exit 1; }; \
cc $(MODEL_CFLAGS) -o $(2) $(2).c -lpthread \
  || { echo "model: cc failed on $(2).c" >&2; exit 1; }
endef

# Runs one verifier and sets result to pass, error, timeout or unparsed
define model_run
start=$$(date +%s); \
timeout $(MODEL_LIMIT) $(1) > $(1).log 2>&1; \
rc=$$?; \
wall=$$(( $$(date +%s) - start )); \
explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(1).log | tail -n 1 \
  | sed 's/^[[:space:]]*//; s/\.$$//'); \
message=$$( { grep -A 2 'error trace for the error' $(1).log | sed -n '3p'; \
  grep -E 'liveness property "[^"]*" violated|cover "[^"]*" not hit' $(1).log; } \
  | head -n 1 | sed 's/^[[:space:]]*//'); \
if [ $$rc -eq 124 ]; then result=timeout; \
elif [ $$rc -eq 0 ] && grep -q 'No error found' $(1).log && [ -n "$$explored" ]; then result=pass; \
elif [ $$rc -eq 1 ] && [ -n "$$message" ]; then result=error; \
else result=unparsed; fi
endef

.PHONY: model model-broken model-tools model-ref

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is missing; install the Debian package rumur" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p "$$(readlink -m build)/model/broken"

$(MODEL_NAMES:%=$(MODEL_OUT)/%): $(MODEL_OUT)/%: model/%.m mk/model.mk | model-tools
	@$(call model_build,$<,$@)

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  $(call model_run,$(MODEL_OUT)/$$name); \
	  case $$result in \
	    pass) echo "model $$name: no error found, $$explored (wall $${wall} s)";; \
	    timeout) echo "model $$name: FAIL, still running after $(MODEL_LIMIT) s" >&2; failed=1;; \
	    error) echo "model $$name: FAIL, $$message (see $(MODEL_OUT)/$$name.log)" >&2; failed=1;; \
	    *) echo "model $$name: FAIL, exit code $$rc and no result line in $(MODEL_OUT)/$$name.log" >&2; failed=1;; \
	  esac; \
	done; \
	exit $$failed

# Expected to fail. Every variant must end with an error; one that passes exits with 2.
model-broken: | model-tools
	@missed=0; \
	for variant in $(MODEL_BROKEN); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; switch=$${rest%%:*}; value=$${rest#*:}; \
	  stem=$(MODEL_OUT)/broken/$$switch; \
	  sed "s/^\(  $$switch: *\)[a-z]*;/\1$$value;/" model/$$name.m > $$stem.m; \
	  if ! grep -q "^  $$switch: *$$value;" $$stem.m || cmp -s model/$$name.m $$stem.m; then \
	    echo "model-broken: switch $$switch not found in model/$$name.m" >&2; exit 2; \
	  fi; \
	  $(call model_build,$$stem.m,$$stem); \
	  $(call model_run,$$stem); \
	  case $$result in \
	    error) echo "model-broken $$name $$switch=$$value: error as expected, $$message";; \
	    pass) echo "model-broken $$name $$switch=$$value: NO ERROR FOUND, the model misses this fault" >&2; missed=1;; \
	    timeout) echo "model-broken $$name $$switch=$$value: still running after $(MODEL_LIMIT) s" >&2; missed=1;; \
	    *) echo "model-broken $$name $$switch=$$value: exit code $$rc and no result line in $$stem.log" >&2; missed=1;; \
	  esac; \
	done; \
	if [ $$missed -ne 0 ]; then exit 2; fi; \
	echo "model-broken: every variant failed, as expected" >&2; \
	exit 1

# REFERENCE MODEL
model-ref:
	@command -v python3 > /dev/null || { echo "model-ref: python3 is missing" >&2; exit 1; }
	python3 model/a2a_ref.py --self-test
