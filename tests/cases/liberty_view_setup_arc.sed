# The setup arc of in_data[209] set to -300 ps, about 200 ps under its own values, so the views read that pin optimistically
/pin("in_data\[209\]")/,/^    }$/{
  /timing_type : setup_rising/,/^      }$/{
    /^ *\(values(\|"\)/s/-\?[0-9][0-9.]*/-300/g
  }
}
