# Power tables of a release from its sign-off runs: classes, units and the
# load share of every register bank of 8 bits or more (scripts/power).
#   make power-tables POWER_TAG=1.4 POWER_OUT_shc_lane=build/signoff/shc_lane POWER_OUT_shc=build/signoff/shc
POWER_TAG ?= 1.4
POWER_OUT_shc_lane ?= build/signoff/shc_lane
POWER_OUT_shc ?= build/signoff/shc
POWER_SCOPE_shc_lane := shc_tb.dut.u_lane0
POWER_SCOPE_shc := shc_tb.dut
POWER_TABLES := runs/power

.PHONY: power-tables
power-tables:
	@mkdir -p $(POWER_TABLES)
	@for level in shc_lane shc; do \
	  case $$level in shc_lane) out=$(POWER_OUT_shc_lane); scope=$(POWER_SCOPE_shc_lane);; \
	    shc) out=$(POWER_OUT_shc); scope=$(POWER_SCOPE_shc);; esac; \
	  base=$(POWER_TABLES)/$(POWER_TAG)_$$level; \
	  $(PYTHON) scripts/power/classes.py $$out > $$base.classes.tsv || exit 1; \
	  $(PYTHON) scripts/power/units.py $$out/power/instances.tsv $$out/layout/final.v > $$base.units.tsv || exit 1; \
	  $(PYTHON) scripts/power/banks.py $$out/coverage/line0/test=workload.dat rtl $$out/power/instances.tsv \
	    $$scope 8 > $$base.banks.tsv || exit 1; \
	  echo "power tables of $$level ($(POWER_TAG)) from $$out in $$base.*.tsv"; \
	done

# each class against release 1.3's, every rise with its reason in runs/power/class_rises.tsv
.PHONY: power-classes
power-classes:
	@status=0; for level in shc_lane shc; do \
	  case $$level in shc_lane) out=$(POWER_OUT_shc_lane);; shc) out=$(POWER_OUT_shc);; esac; \
	  $(PYTHON) scripts/power/class_rise.py $$level $$out runs/power/1.3_$$level.classes.tsv \
	    runs/power/class_rises.tsv || status=1; \
	done; exit $$status
