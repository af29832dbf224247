#-------------------------------------------------------------------------------
# model_reserve_any_order.sed
# Last stage reserves ahead of older pairs
#-------------------------------------------------------------------------------
# model: lookup_pipeline
# expect: order: reorder buffer in arrival order
s/^\(  RESERVE_ORDER *\): true;/\1: false;/
s/^\(  SCENARIO *\): 0;/\1: 2;/
s/^\(  RESETS *\): 1;/\1: 0;/
