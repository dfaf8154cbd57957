# fails: keepout_open
/^    LAYER M[1-4] ;$/{
n
n
s/^     RECT  0 218\.82 140\.88 233\.82 ;$/     RECT  0 218.82 155.88 233.82 ;/
}
