s/^library (viburnum_slow)/library (viburnum_typ)/
