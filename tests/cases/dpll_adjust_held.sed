s/^\(    \.en      (\)valid_a | valid_b\()\)/\1valid_a\2/
