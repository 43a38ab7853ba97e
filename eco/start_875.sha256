afe28739801468047b222e2b819abefbecf8e682252969bdfc27d597ff9dda8f  release 2.1, 875 MHz, run 28
