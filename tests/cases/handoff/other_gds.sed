s/\("build\/viburnum\/viburnum.gds": "\)[0-9a-f]\{8\}/\100000000/
