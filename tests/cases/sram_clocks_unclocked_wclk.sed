# Bad input of the SRAM clock check: the PC store's write clock has no arrival at FF, as if its clock net were cut
/^arrival u_pc_store\.u_macro\/wclk ff$/{n;s/ r [0-9.]*:[0-9.]* / r ---:--- /}
