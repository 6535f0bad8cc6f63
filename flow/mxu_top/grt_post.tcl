# mxu_top global routing finish

# Restore the signal layers of the top for detailed routing
set_layers
