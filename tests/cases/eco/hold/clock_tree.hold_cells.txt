hold1
