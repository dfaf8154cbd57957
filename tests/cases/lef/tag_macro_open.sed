# fails: block_obstruction macro_obstruction
/^    LAYER M[1-4] ;$/{
n
s/^     RECT  0 0 155\.88 218\.82 ;$/     RECT  0 0 155.88 101.52 ;\n     RECT  0 148.32 155.88 218.82 ;\n     RECT  0 101.52 102.6 148.32 ;\n     RECT  135.85 101.52 155.88 148.32 ;/
}
