# MAPD reference model and test cases

ROOT := ..
BUILD := $(ROOT)/build/model
CC := gcc
CFLAGS := -std=c99 -O2 -Wall -Wextra -pedantic
LDLIBS := -lm

GENERATOR := $(BUILD)/gen_cases
CHECKER := $(BUILD)/check_model
CASE_DIRECTORY := tests/cases
CASE_NAMES := workload highsnr freeze stepmin stepmax neighbors short peak

# Run from the project root, so that each case records a short command line
GENERATE = cd $(ROOT) && build/model/gen_cases --directory $(CASE_DIRECTORY)

.PHONY: all cases check clean

all: $(GENERATOR) $(CHECKER)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: %.c mapd_model.h | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(GENERATOR): $(BUILD)/gen_cases.o $(BUILD)/mapd_model.o
	$(CC) $^ $(LDLIBS) -o $@

$(CHECKER): $(BUILD)/check_model.o $(BUILD)/mapd_model.o
	$(CC) $^ $(LDLIBS) -o $@

cases: $(GENERATOR)
	mkdir -p $(ROOT)/$(CASE_DIRECTORY)
	$(GENERATE) --case workload --block-pairs 53 --seed 1 --snr 18 --isi-seeds near --ici-seeds near --step 6 --flip-rate 0.002 \
	  --purpose "Sustained traffic at moderate SNR with seeds near the channel and the reset step, with both neighbors present."
	$(GENERATE) --case highsnr --block-pairs 18 --seed 2 --snr 35 --isi-seeds near --ici-seeds near --step 8 \
	  --purpose "High SNR with seeds near the channel. Every LLR sign equals the transmitted bit."
	$(GENERATE) --case freeze --block-pairs 30 --seed 3 --snr 18 --isi-seeds near --ici-seeds near --freeze 1 \
	  --change 12:4:0 --change 20:4:1 \
	  --purpose "Taps frozen from reset, released at block pair 12 and frozen again at block pair 20. Pairs 20 and 28 are the first to use the epochs of the two changes."
	$(GENERATE) --case stepmin --block-pairs 14 --seed 4 --snr 18 --isi-seeds near --ici-seeds near --step 0 \
	  --purpose "Largest LMS step (shift 0). The taps run into saturation."
	$(GENERATE) --case stepmax --block-pairs 14 --seed 5 --snr 18 --isi-seeds near --ici-seeds near --step 15 \
	  --purpose "Smallest LMS step (shift 15)."
	$(GENERATE) --case neighbors --block-pairs 21 --seed 6 --snr 18 --isi-seeds near --ici-seeds near --step 8 \
	  --left 0 --right 70 \
	  --purpose "Left neighbor absent while its ICI seeds are nonzero, right neighbor valid in 70% of cycles with random data otherwise."
	$(GENERATE) --case short --block-pairs 5 --seed 7 --snr 18 --isi-seeds near --ici-seeds near --step 6 \
	  --purpose "Short stream for the reset tests."
	$(GENERATE) --case peak --block-pairs 420 --seed 8 --snr 18 --isi-seeds reset --ici-seeds zero --step 6 \
	  --left 0 --right 0 \
	  --purpose "Long stream for the peak-rate run, with the reset seeds and step and both neighbors absent."

# Regenerate into the build folder, compare, then check the committed files against the model
check: all
	$(MAKE) --no-print-directory cases CASE_DIRECTORY=build/model/cases
	cd $(ROOT) && for name in $(CASE_NAMES); do \
	  for kind in in out cfg meta sent; do \
	    cmp tests/cases/$$name.$$kind.hex build/model/cases/$$name.$$kind.hex || exit 1; \
	  done; \
	  echo "check: $$name regenerates identically"; \
	done
	cd $(ROOT) && build/model/check_model --error-free highsnr $(CASE_DIRECTORY) $(CASE_NAMES)

clean:
	rm -rf $(BUILD)
