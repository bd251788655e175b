hold2
