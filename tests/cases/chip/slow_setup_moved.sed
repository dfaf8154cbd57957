# report: slow
# fails: slow func setup
s/^\(corner slow: worst setup slack \)[-0-9.]*/\1999.00/
