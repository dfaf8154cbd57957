# fails: block_obstruction macro_obstruction
/^    LAYER M1 ;$/,/^  END$/{
/^     RECT /d
}
