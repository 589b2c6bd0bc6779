# chains.svh for the bench from a scan_chains.txt
{
  sizes = sizes sprintf("      %d: return %d;\n", NR - 1, $2)
  names = names sprintf("      %d: return \"%s\";\n", NR - 1, $1)
}
END {
  printf "localparam int ReportedChains = %d;\n\n", NR
  printf "function automatic int chain_length(int chain);\n  case (chain)\n%s      default: return 0;\n  endcase\nendfunction\n\n", sizes
  printf "function automatic string chain_name(int chain);\n  case (chain)\n%s      default: return \"\";\n  endcase\nendfunction\n", names
}
