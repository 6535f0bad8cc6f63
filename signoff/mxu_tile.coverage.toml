# mxu_tile coverage exclusions
