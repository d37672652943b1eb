# Take the irq pin out of the abstract
/^  PIN irq$/,/^  END irq$/d
