# fails: keepout_obstruction
/^    LAYER M[1-4] ;$/{
n
s/^     RECT  0 0 155\.88 233\.82 ;$/     RECT  0 0 155.88 218.82 ;\n     RECT  0 218.82 140.88 233.82 ;/
}
