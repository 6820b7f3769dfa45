# Descriptor FIFO count left without its reset
/^      new_count         <= '0;$/d
