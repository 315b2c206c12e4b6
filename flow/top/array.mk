# Engine top array size

# The count of tiles and of their chains comes from the RTL package, so that
# the floorplan, the scan plan and their checks follow it.
RSE_PACKAGE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../rtl/common/rse_pkg.sv)
package_value = $(shell sed -n 's/^ *localparam int $(1) = \([0-9]*\);.*/\1/p' $(RSE_PACKAGE))
TOP_TILES := $(call package_value,TILES)
TOP_TILE_CHAINS := $(call package_value,TILE_CHAINS)
ifeq ($(and $(TOP_TILES),$(TOP_TILE_CHAINS)),)
$(error the RTL package gives no TILES or TILE_CHAINS)
endif

# The top's own flops form eight clk chains and two axi_clk chains after the
# tiles' chains.
TOP_FIRST_CHAIN := $(shell echo $$(($(TOP_TILES) * $(TOP_TILE_CHAINS))))
TOP_SCAN_CHAINS := clk $(TOP_FIRST_CHAIN) 8 axi_clk $(shell echo $$(($(TOP_FIRST_CHAIN) + 8))) 2
