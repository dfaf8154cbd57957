# fails: block_obstruction macro_obstruction keepout_obstruction
/^    LAYER M[1-9] ;$/{
N
/\n     RECT  0 0 155\.88 233\.82 ;$/d
}
