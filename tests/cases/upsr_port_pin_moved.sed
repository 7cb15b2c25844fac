# moves the line pin rx_fs off the west edge into the die
/^    - rx_fs + NET rx_fs /,/PLACED/ s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 1000000 \1 )/
