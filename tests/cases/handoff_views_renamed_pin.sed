# Partition abstract with the credit return renamed
s/^  PIN clu_credit$/  PIN clu_credit_in/
s/^  END clu_credit$/  END clu_credit_in/
