# Routing and finishing settings for evp

# global routing hooks
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_post.tcl

# fill cells alone, since the kit's decap cells break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
