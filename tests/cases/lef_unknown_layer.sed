# Every pin shape on M4 moves to M10, which the kit does not define.
s/^      LAYER M4 ;$/      LAYER M10 ;/
