# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings of hoopoe_fsync
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = hoopoe_fsync
export DESIGN_NICKNAME = hoopoe_fsync
export PLATFORM        = asap7

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT is named first so that flops, ties and clock buffers are LVT. SLVT is
# loaded for the second repair pass only, and RVT because the clock wrappers
# instantiate RVT cells and the port drivers of the SDC are RVT.
export ASAP7_USE_VT = LVT SLVT RVT

export FSYNC_MACROS    = fakeram7_2048x39 fakeregfile_128x64 fakeram7_256x256 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(FSYNC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FSYNC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macro Liberty views are typical only, so the same view serves both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Constraints
# ============================================================================

export SDC_FILE ?= $(PROJECT_DIR)/constraints/hoopoe_fsync_func.sdc

# ============================================================================
# Stages
# ============================================================================

export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
