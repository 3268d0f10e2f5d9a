s|viburnum/eco\.|viburnum/route.|g
